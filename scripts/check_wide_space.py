# Space beside wide TopMetal2 lines in the final layout (the kit's recommended rule TM2.bR)
#
#   python3 scripts/check_wide_space.py --level pictor
#   python3 scripts/check_wide_space.py --gds layout.gds [--top CELL]
#   python3 scripts/check_wide_space.py --case tests/cases/wide_space/ring_pair_3um.case
#   python3 scripts/check_wide_space.py --self-test
#
# TM2.bR asks the minimum space of TopMetal2 lines where at least one line is wider than the
# rule's width and the parallel run is longer than the rule's run. The check takes the three
# values from the kit's rule file and judges drawn TopMetal2 outside inductor regions, flattened:
# every space or notch of the merged shapes narrower than the rule's space, over a projection
# longer than the run, is a marker where one of its two edges lies on the boundary of the parts
# wider than the width (the shapes shrunk by half the width and grown back) for longer than the
# run. A layout without drawn TopMetal2 fails, as does a case file with an unparsed line.
import argparse
import json
import os
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent))
import level as levels  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "wide_space"
TOPMETAL2 = (134, 0)
INDUCTOR = (27, 0)


def kit_values():
    """Space, width and run of TM2.bR in um, from the kit's rule values."""
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    path = Path(pdk) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech" / "drc" / "rule_decks" / "sg13g2_tech_default.json"
    if not path.is_file():
        sys.exit(f"check_wide_space: FAIL, no kit rule values at {path}")
    data = json.loads(path.read_text())
    rules = data.get("drc_rules", data)
    try:
        return float(rules["TM2_bR"]), float(rules["TM2_bR_w"]), float(rules["TM2_bR_cr"])
    except KeyError as missing:
        sys.exit(f"check_wide_space: FAIL, {path} has no value {missing}")


def case_layout(path):
    """A layout from a case file: lines 'box x0 y0 x1 y1' in um on TopMetal2, or 'inductor ...'."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("case")
    layers = {"box": layout.layer(*TOPMETAL2), "inductor": layout.layer(*INDUCTOR)}
    expected = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "expect" and len(words) == 2 and words[1].isdigit():
            expected = int(words[1])
            continue
        if words[0] in layers and len(words) == 5:
            try:
                x0, y0, x1, y1 = (float(word) for word in words[1:])
            except ValueError:
                sys.exit(f"check_wide_space: FAIL, {path}:{number}: unparsed line '{line}'")
            top.shapes(layers[words[0]]).insert(db.DBox(x0, y0, x1, y1))
            continue
        sys.exit(f"check_wide_space: FAIL, {path}:{number}: unparsed line '{line}'")
    return layout, top, expected


def gds_layout(path, top_name):
    layout = db.Layout()
    layout.read(str(path))
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            sys.exit(f"check_wide_space: FAIL, {path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            sys.exit(f"check_wide_space: FAIL, {path} has {len(tops)} top cells, name one with --top")
        top = tops[0]
    return layout, top


def flat(layout, top, layer):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    region = db.Region(top.begin_shapes_rec(index))
    region.merge()
    return region


def markers(layout, top, space, width, run):
    """The TM2.bR markers of one layout, as (space, wide run, centre x, centre y) in um."""
    dbu = layout.dbu
    metal = flat(layout, top, TOPMETAL2)
    if metal.is_empty():
        sys.exit("check_wide_space: FAIL, the layout has no drawn TopMetal2")
    metal = metal - flat(layout, top, INDUCTOR)
    half = int(round(width / 2 / dbu))
    wide = metal.sized(-half).sized(half) & metal
    wide_edges = wide.edges()
    limit = int(round(space / dbu))
    projection = int(round(run / dbu)) + 1
    pairs = metal.space_check(limit, False, db.Metrics.Euclidian, None, projection, None)
    found = []
    for pair in pairs.each():
        beside = 0
        for edge in (pair.first, pair.second):
            beside = max(beside, (db.Edges([edge]) & wide_edges).length())
        if beside * dbu > run:
            box = pair.bbox()
            gap = pair.distance() * dbu
            found.append((gap, beside * dbu, box.center().x * dbu, box.center().y * dbu))
    return sorted(found, key=lambda item: (item[2], item[3]))


def report(name, found, space, width, run):
    for gap, beside, x, y in found:
        print(f"TM2.bR: {gap:.3f} um beside a line wider than {width} um over {beside:.1f} um "
              f"(limit {space} um over more than {run} um) at ({x:.2f}, {y:.2f}) in {name}")
    print(f"{name}: {len(found)} TM2.bR markers")


def self_test(space, width, run):
    cases = sorted([case for case in CASES.glob("*.case") if case.name != "unparsed.case"])
    if not cases:
        sys.exit(f"check_wide_space: FAIL, no cases in {CASES}")
    wrong = []
    for case in cases:
        layout, top, expected = case_layout(case)
        if expected is None:
            sys.exit(f"check_wide_space: FAIL, {case} has no 'expect' line")
        found = markers(layout, top, space, width, run)
        report(case.name, found, space, width, run)
        if len(found) != expected:
            wrong.append(f"{case.name}: {len(found)} markers, expected {expected}")
    if wrong:
        print("check_wide_space: FAIL, " + "; ".join(wrong))
        return 1
    print(f"check_wide_space: PASS, {len(cases)} cases give their expected markers")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", help="layout to check, by default the level's final layout")
    parser.add_argument("--top", help="top cell, by default the layout's only top cell")
    parser.add_argument("--case", help="a case file of boxes instead of a layout")
    parser.add_argument("--self-test", action="store_true", help="run every case and compare its marker count")
    levels.add_argument(parser)
    args = parser.parse_args()
    space, width, run = kit_values()
    print(f"check_wide_space: TM2.bR space {space} um beside lines wider than {width} um over more than {run} um")
    if args.self_test:
        return self_test(space, width, run)
    if args.case:
        layout, top, _ = case_layout(args.case)
        name = Path(args.case).name
    else:
        if args.gds:
            path = Path(args.gds)
        else:
            level = levels.from_arguments(args)
            path = level.build / "6_final.gds"
            args.top = args.top or level.top
        if not path.is_file():
            sys.exit(f"check_wide_space: FAIL, no layout {path}")
        layout, top = gds_layout(path, args.top)
        name = top.name
    found = markers(layout, top, space, width, run)
    report(name, found, space, width, run)
    if found:
        print(f"check_wide_space: FAIL, {len(found)} TM2.bR markers")
        return 1
    print("check_wide_space: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
