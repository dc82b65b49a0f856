#!/usr/bin/env python3
# Mask list
import argparse
import collections
import csv
import importlib.util
import os
import subprocess
import sys
import tempfile
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parent.parent
CASES_DIR = ROOT / "tests" / "cases" / "mask_list"

# Metal1 to Metal3 with their fill, and the two via layers between them
PATCH_LAYERS = "Metal1.drawing,Metal1.filler,Via1.drawing,Metal2.drawing,Metal2.filler,Via2.drawing,Metal3.drawing,Metal3.filler"

FIELDS = ["layer", "name", "base_shapes", "patched_shapes", "only_base", "only_patched",
          "base_placements", "patched_placements", "placements_only_base", "placements_only_patched",
          "changed_cells"]

START = time.time()


class CannotRun(Exception):
    pass


def log(message):
    print(f"mask_list: {message} ({time.time() - START:.1f} s)", flush=True)


def find_layer_map(given):
    if given:
        candidates = [Path(given)]
    else:
        candidates = []
        if os.environ.get("PDK_ROOT"):
            candidates.append(Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
        if os.environ.get("FLOW_HOME"):
            candidates.append(Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/sg13g2.lyp")
    for path in candidates:
        if path.is_file():
            return path
    raise CannotRun(f"no layer map among {', '.join(str(path) for path in candidates) or 'the paths (set PDK_ROOT or give --lyp)'}")


# Read the layer names of the kit's layer properties, as {(layer, datatype): name}
def read_layer_names(path):
    try:
        tree = ElementTree.parse(path)
    except ElementTree.ParseError as error:
        raise CannotRun(f"{path}: {error}")
    names = {}
    for entry in tree.iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if not name or not source or "/" not in source:
            continue
        layer, datatype = source.split("@")[0].split("/")
        if layer.strip().isdigit() and datatype.strip().isdigit():
            names.setdefault((int(layer), int(datatype)), name.strip())
    if not names:
        raise CannotRun(f"{path} names no GDS layer")
    return names


def read_gds(path, top_name):
    if not Path(path).is_file():
        raise CannotRun(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CannotRun(f"{path} could not be read: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise CannotRun(f"{path} has no cell {top_name}")

    # Compare the cells that flow/lib/gds.py names for the part (seal ring, vias) under their former
    # names, because release 1.2's base was streamed before the flow named them so
    prefix = f"{top_name}_"
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or not cell.name.startswith(prefix):
            continue
        former = cell.name[len(prefix):]
        if layout.cell(former) is not None:
            raise CannotRun(f"{path} has both {cell.name} and {former}")
        cell.name = former
    return layout, top


def layer_keys(layout):
    keys = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys[(info.layer, info.datatype)] = index
    return keys


# Compare the shapes of one cell on one layer, its own shapes only. Boxes, polygons and paths are
# compared as polygons, so a shape written another way but drawn the same is no difference.
def compare_shapes(base_cell, base_index, patched_cell, patched_index):
    regions = []
    texts = []
    counts = []
    for cell, index in ((base_cell, base_index), (patched_cell, patched_index)):
        region = db.Region()
        region.merged_semantics = False
        found = collections.Counter()
        count = 0
        if index is not None:
            shapes = cell.shapes(index)
            count = shapes.size()
            region.insert(shapes)
            for shape in shapes.each(db.Shapes.STexts):
                text = shape.text
                found[(text.string, str(text.trans))] += 1
        regions.append(region)
        texts.append(found)
        counts.append(count)
    only_base = regions[0].not_in(regions[1]).count() + sum((texts[0] - texts[1]).values())
    only_patched = regions[1].not_in(regions[0]).count() + sum((texts[1] - texts[0]).values())
    return counts[0], counts[1], only_base, only_patched


# Count the placements of a cell by child name, transformation and array
def placements(layout, cell):
    names = {}
    found = collections.Counter()
    for instance in cell.each_inst():
        child = instance.cell_index
        if child not in names:
            names[child] = layout.cell(child).name
        array = instance.cell_inst
        key = (names[child], str(array.cplx_trans))
        if array.is_regular_array():
            key += (str(array.a), str(array.b), array.na, array.nb)
        found[key] += 1
    return found


# Find the layers that each cell draws on, its children included
def drawn_layers(layout):
    keys = layer_keys(layout)
    drawn = {}
    for cell in layout.each_cell():
        drawn[cell.name] = {key for key, index in keys.items() if not cell.bbox(index).empty()}
    return drawn


def compare(base_path, patched_path, top_name, names):
    base, base_top = read_gds(base_path, top_name)
    log(f"read {base_path}: {base.cells()} cells, {base_top.child_instances()} top placements")
    patched, patched_top = read_gds(patched_path, top_name)
    log(f"read {patched_path}: {patched.cells()} cells, {patched_top.child_instances()} top placements")
    if abs(base.dbu - patched.dbu) > 1e-12:
        raise CannotRun(f"database units differ, {base.dbu} and {patched.dbu} um")

    base_keys = layer_keys(base)
    patched_keys = layer_keys(patched)
    all_keys = sorted(set(base_keys) | set(patched_keys))
    base_drawn = drawn_layers(base)
    patched_drawn = drawn_layers(patched)
    rows = {key: dict.fromkeys(FIELDS[2:], 0) for key in all_keys}

    # Compare the top cell's own shapes layer by layer
    for key in all_keys:
        counts = compare_shapes(base_top, base_keys.get(key), patched_top, patched_keys.get(key))
        row = rows[key]
        row["base_shapes"], row["patched_shapes"], row["only_base"], row["only_patched"] = counts
    log(f"compared the top cell's shapes on {len(all_keys)} layers")

    # Compare the top cell's placements, counting each on every layer that its cell draws on
    base_placed = placements(base, base_top)
    patched_placed = placements(patched, patched_top)
    for placed, drawn, field in ((base_placed, base_drawn, "base_placements"),
                                 (patched_placed, patched_drawn, "patched_placements")):
        by_cell = collections.Counter()
        for key, count in placed.items():
            by_cell[key[0]] += count
        for name, count in by_cell.items():
            for key in drawn.get(name, ()):
                rows[key][field] += count
    only = {"placements_only_base": (base_placed - patched_placed, base_drawn),
            "placements_only_patched": (patched_placed - base_placed, patched_drawn)}
    for field, (difference, drawn) in only.items():
        for key, count in difference.items():
            for layer in drawn.get(key[0], ()):
                rows[layer][field] += count
    log(f"compared {sum(base_placed.values())} and {sum(patched_placed.values())} top placements")

    # Compare every other cell by name: its own shapes and its own placements
    cells = []
    base_used = {base.cell(index).name for index in base_top.called_cells()}
    patched_used = {patched.cell(index).name for index in patched_top.called_cells()}
    base_names = {cell.name for cell in base.each_cell()} - {top_name}
    patched_names = {cell.name for cell in patched.each_cell()} - {top_name}
    for name in sorted(base_names | patched_names):
        base_cell = base.cell(name)
        patched_cell = patched.cell(name)
        changed = {}
        if base_cell is None or patched_cell is None:
            present = base_cell if base_cell is not None else patched_cell
            drawn = base_drawn if base_cell is not None else patched_drawn
            what = "only in base" if base_cell is not None else "only in patched"
            changed = {key: None for key in drawn.get(name, ())}
        else:
            what = ""
            for key in sorted(set(base_keys) | set(patched_keys)):
                counts = compare_shapes(base_cell, base_keys.get(key), patched_cell, patched_keys.get(key))
                if counts[2] or counts[3]:
                    changed[key] = counts
            base_children = placements(base, base_cell)
            patched_children = placements(patched, patched_cell)
            moved = 0
            for difference, drawn in ((base_children - patched_children, base_drawn),
                                      (patched_children - base_children, patched_drawn)):
                for child, count in difference.items():
                    moved += count
                    for key in drawn.get(child[0], ()):
                        changed.setdefault(key, None)
            if moved:
                what = f"{moved} placements of its children differ"
            if not changed and not moved:
                continue
            if not what:
                what = "shapes differ"
        placed = (name in base_used) or (name in patched_used)
        top_count = [sum(count for key, count in placed_set.items() if key[0] == name)
                     for placed_set in (base_placed, patched_placed)]
        cells.append({"cell": name, "difference": what, "placed": "yes" if placed else "no",
                      "top_placements": "{} and {}".format(*top_count),
                      "layers": sorted(changed),
                      "only_base": sum(counts[2] for counts in changed.values() if counts),
                      "only_patched": sum(counts[3] for counts in changed.values() if counts)})
        for key in changed:
            rows.setdefault(key, dict.fromkeys(FIELDS[2:], 0))["changed_cells"] += 1
    log(f"compared {len(base_names | patched_names)} cells besides {top_name}, {len(cells)} differ")

    table = []
    for key in sorted(rows):
        row = rows[key]
        if row["only_base"] or row["only_patched"] or row["placements_only_base"] \
                or row["placements_only_patched"] or row["changed_cells"]:
            table.append({"layer": f"{key[0]}/{key[1]}", "name": names.get(key, "not in the layer map"), **row})
    return table, cells


def write_outputs(table, cells, base_path, patched_path, csv_path, rst_path):
    if csv_path:
        Path(csv_path).parent.mkdir(parents=True, exist_ok=True)
        with open(csv_path, "w", newline="") as handle:
            handle.write(f"# Mask list of {patched_path} against {base_path}, written by scripts/mask_list.py\n")
            writer = csv.DictWriter(handle, FIELDS)
            writer.writeheader()
            writer.writerows(table)
        log(f"wrote {csv_path}")
    if not rst_path:
        return
    lines = [".. Written by scripts/mask_list.py", "", "Mask list", "=========", "",
             f"The layers of {patched_path} whose shapes differ from {base_path}, over the top cell's own shapes "
             "and placements. A placement counts on every layer that its cell draws on.", ""]
    heads = ["Layer", "Name", "Base shapes", "Patched shapes", "Only base", "Only patched", "Base placements",
             "Patched placements", "Placements only base", "Placements only patched", "Changed cells"]
    values = [[str(row[field]) for field in FIELDS] for row in table]
    if values:
        lines += simple_table(heads, values)
    else:
        lines.append("No layer differs.")
    if cells:
        lines += ["", "Changed cells", "-------------", ""]
        lines += simple_table(["Cell", "Difference", "Placed", "Top placements", "Shapes only base",
                               "Shapes only patched", "Layers"],
                              [[cell["cell"], cell["difference"], cell["placed"], str(cell["top_placements"]),
                                str(cell["only_base"]), str(cell["only_patched"]),
                                " ".join(f"{key[0]}/{key[1]}" for key in cell["layers"])] for cell in cells])
    Path(rst_path).parent.mkdir(parents=True, exist_ok=True)
    Path(rst_path).write_text("\n".join(lines) + "\n")
    log(f"wrote {rst_path}")


def simple_table(heads, rows):
    widths = [max(len(text) for text in column) for column in zip(heads, *rows)]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(text.ljust(width) for text, width in zip(heads, widths)).rstrip(), rule]
    out += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    return out + [rule]


# Turn names and layer/datatype pairs into a set of (layer, datatype)
def expected_layers(text, names):
    by_name = {name: key for key, name in names.items()}
    keys = set()
    for item in filter(None, (part.strip() for part in text.split(","))):
        if "/" in item and all(part.isdigit() for part in item.split("/")):
            layer, datatype = item.split("/")
            keys.add((int(layer), int(datatype)))
        elif item in by_name:
            keys.add(by_name[item])
        else:
            raise CannotRun(f"--expect-only names {item}, which the layer map does not have")
    return keys


def verdict(table, cells, expected):
    unexpected = []
    for row in table:
        layer, datatype = (int(part) for part in row["layer"].split("/"))
        if (layer, datatype) not in expected:
            unexpected.append(f"{row['layer']} {row['name']}")
    for cell in cells:
        outside = [key for key in cell["layers"] if key not in expected]
        if outside or not cell["layers"]:
            unexpected.append(f"cell {cell['cell']} ({cell['difference']})")
    return unexpected


def run(args):
    names = read_layer_names(find_layer_map(args.lyp))
    expected = expected_layers(args.expect_only, names) if args.expect_only is not None else None
    table, cells = compare(args.base, args.patched, args.top, names)
    for row in table:
        log(f"differs: {row['layer']} {row['name']}, shapes {row['base_shapes']} and {row['patched_shapes']}, "
            f"{row['only_base']} only in base, {row['only_patched']} only in patched, placements "
            f"{row['placements_only_base']} only in base, {row['placements_only_patched']} only in patched, "
            f"{row['changed_cells']} changed cells")
    for cell in cells:
        log(f"differs: cell {cell['cell']}, {cell['difference']}, on "
            f"{' '.join(f'{key[0]}/{key[1]}' for key in cell['layers']) or 'no layer'}")
    write_outputs(table, cells, args.base, args.patched, args.csv, args.table)
    if expected is None:
        log(f"done, {len(table)} layers and {len(cells)} cells differ")
        return 0
    unexpected = verdict(table, cells, expected)
    if unexpected:
        for item in unexpected:
            print(f"mask_list: FAIL {item} differs, outside --expect-only", flush=True)
        print(f"mask_list: FAIL ({len(unexpected)} unexpected)", flush=True)
        return 1
    print(f"mask_list: PASS, {len(table)} layers differ, all of them expected", flush=True)
    return 0


def self_test(args):
    work = Path(args.self_test_dir or tempfile.mkdtemp(prefix="mask_list_"))
    work.mkdir(parents=True, exist_ok=True)
    generator = CASES_DIR / "make_cases.py"
    log(f"writing the cases with {generator} into {work}")
    subprocess.run([sys.executable, str(generator), str(work)], check=True)
    names = read_layer_names(find_layer_map(args.lyp))
    expected = expected_layers(PATCH_LAYERS, names)
    failed = []

    def case(name, patched, check, expect=None):
        try:
            table, cells = compare(work / "base.gds", work / patched, args.top, names)
            write_outputs(table, cells, work / "base.gds", work / patched, work / f"{name}.csv", work / f"{name}.rst")
            outcome = verdict(table, cells, expected) if expect else None
            right = check(table, cells, outcome)
        except CannotRun as error:
            right = check(None, None, str(error))
            log(f"case {name}: stopped, {error}; {'as expected' if right else 'NOT as expected'}")
        else:
            layers = ", ".join(f"{row['layer']} {row['name']}" for row in table) or "no layer"
            log(f"case {name}: {layers} differing, {len(cells)} changed cells"
                f"{'' if outcome is None else f', {len(outcome)} unexpected'}; {'as expected' if right else 'NOT as expected'}")
        if not right:
            failed.append(name)

    def rows_of(table):
        return {row["layer"]: row for row in table}

    case("identical", "identical.gds", lambda table, cells, _: table == [] and cells == [])
    case("renamed", "renamed.gds", lambda table, cells, _: table == [] and cells == [])
    case("front_end_moved", "front_end_moved.gds",
         lambda table, cells, _: set(rows_of(table)) == {"1/0"} and rows_of(table)["1/0"]["only_base"] == 1
         and rows_of(table)["1/0"]["only_patched"] == 1 and not cells)
    case("child_changed", "child_changed.gds",
         lambda table, cells, _: [cell["cell"] for cell in cells] == ["sg13g2_inv_1"]
         and set(rows_of(table)) == {"5/0"} and rows_of(table)["5/0"]["changed_cells"] == 1)
    case("placement_moved", "placement_moved.gds",
         lambda table, cells, _: {"1/0", "5/0", "8/0"} <= set(rows_of(table))
         and all(rows_of(table)[layer]["placements_only_base"] == 1 for layer in ("1/0", "5/0", "8/0")))
    case("metal_patch_expected", "metal_patch.gds",
         lambda table, cells, outcome: outcome == [] and set(rows_of(table)) == {"8/0", "8/22", "19/0", "10/0"},
         expect=True)
    case("front_end_unexpected", "front_end_moved.gds", lambda table, cells, outcome: outcome == ["1/0 Activ.drawing"],
         expect=True)
    case("child_unexpected", "child_changed.gds",
         lambda table, cells, outcome: bool(outcome) and any("sg13g2_inv_1" in item for item in outcome), expect=True)
    case("not_gds", "not_gds.gds", lambda table, cells, error: table is None and "could not be read" in error)
    case("no_top", "no_top.gds", lambda table, cells, error: table is None and "has no cell" in error)
    case("missing", "missing.gds", lambda table, cells, error: table is None and "no file" in error)

    # Run the command line once on a case with an unexpected layer, which must exit 1
    command = [sys.executable, __file__, "--base", str(work / "base.gds"), "--patched", str(work / "front_end_moved.gds"),
               "--expect-only", PATCH_LAYERS, "--csv", str(work / "command.csv")]
    if args.lyp:
        command += ["--lyp", args.lyp]
    status = subprocess.run(command, stdout=subprocess.DEVNULL).returncode
    log(f"case command_exit: exit {status}; {'as expected' if status == 1 else 'NOT as expected'}")
    if status != 1:
        failed.append("command_exit")

    if failed:
        print(f"mask_list: self-test FAIL, {', '.join(failed)} did not end as expected", flush=True)
        return 1
    print(f"mask_list: self-test PASS ({time.time() - START:.1f} s)", flush=True)
    return 0


def main():
    parser = argparse.ArgumentParser(description="List the GDS layers whose shapes differ between two layouts")
    parser.add_argument("--base", help="GDS of the base layout")
    parser.add_argument("--patched", help="GDS of the patched layout")
    parser.add_argument("--top", default="pictor")
    parser.add_argument("--lyp", help="kit layer properties (default: the kit's sg13g2.lyp under PDK_ROOT)")
    parser.add_argument("--csv", help="table of differing layers")
    parser.add_argument("--table", help="the same table and the changed cells as reStructuredText")
    parser.add_argument("--expect-only", help="comma-separated layer names or layer/datatype pairs that may differ")
    parser.add_argument("--patch-layers", action="store_true", help=f"short for --expect-only {PATCH_LAYERS}")
    parser.add_argument("--self-test", action="store_true", help="run the cases of tests/cases/mask_list")
    parser.add_argument("--self-test-dir", help="folder for the self-test's cases and outputs")
    args = parser.parse_args()
    if args.patch_layers:
        args.expect_only = PATCH_LAYERS
    try:
        if args.self_test:
            return self_test(args)
        if not args.base or not args.patched:
            parser.error("give --base and --patched, or --self-test")
        return run(args)
    except CannotRun as error:
        print(f"mask_list: FAIL, {error}", flush=True)
        return 2


if __name__ == "__main__":
    sys.exit(main())
