#!/usr/bin/env python3
# Parts' layouts in one library
import argparse
import collections
import subprocess
import sys
import tempfile
import time
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parent.parent
CASES_DIR = ROOT / "tests" / "cases" / "library_check"
START = time.time()


class CannotRun(Exception):
    pass


def log(message):
    print(f"library_check: {message} ({time.time() - START:.1f} s)", flush=True)


def read_gds(path):
    if not Path(path).is_file():
        raise CannotRun(f"missing {path}")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CannotRun(f"{path} could not be read: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if len(tops) != 1:
        raise CannotRun(f"{path} has {len(tops)} top cells ({', '.join(tops) or 'none'}), not one")
    return layout


# Take a cell's own shapes by layer, as polygons and texts, and its placements by child name
def contents(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        own = cell.shapes(index)
        if own.is_empty():
            continue
        info = layout.get_info(index)
        region = db.Region()
        region.merged_semantics = False
        region.insert(own)
        texts = collections.Counter((shape.text.string, str(shape.text.trans)) for shape in own.each(db.Shapes.STexts))
        shapes[(info.layer, info.datatype)] = (region, texts)
    placements = collections.Counter()
    for instance in cell.each_inst():
        array = instance.cell_inst
        key = (layout.cell(instance.cell_index).name, str(array.cplx_trans))
        if array.is_regular_array():
            key += (str(array.a), str(array.b), array.na, array.nb)
        placements[key] += 1
    return shapes, placements


# List what differs between two cells of one name
def differences(first, second):
    found = []
    (first_shapes, first_placed), (second_shapes, second_placed) = first, second
    nothing = (db.Region(), collections.Counter())
    for key in sorted(set(first_shapes) | set(second_shapes)):
        first_region, first_texts = first_shapes.get(key, nothing)
        second_region, second_texts = second_shapes.get(key, nothing)
        only_first = first_region.not_in(second_region).count() + sum((first_texts - second_texts).values())
        only_second = second_region.not_in(first_region).count() + sum((second_texts - first_texts).values())
        if only_first or only_second or first_region.count() != second_region.count():
            found.append(f"layer {key[0]}/{key[1]}, {first_region.count()} and {second_region.count()} shapes, "
                         f"{only_first} of the first alone, {only_second} of the second alone")
    only_first = first_placed - second_placed
    only_second = second_placed - first_placed
    if only_first or only_second:
        found.append(f"placements, {sum(only_first.values())} of the first alone and {sum(only_second.values())} "
                     f"of the second alone (first {sorted(only_first or only_second)[0][0]})")
    return found


def check(paths):
    problems = []
    if len(paths) < 2:
        return [f"{len(paths)} layout given, a library check needs two parts or more"], None

    # Read each part on its own
    layouts = {}
    for path in paths:
        try:
            layouts[path] = read_gds(path)
        except CannotRun as error:
            problems.append(str(error))
            continue
        layout = layouts[path]
        log(f"read {path}: top cell {layout.top_cell().name}, {layout.cells()} cells")
    if problems:
        return problems, None

    # Hold the parts to one database unit and a top cell each of its own name
    units = {layout.dbu for layout in layouts.values()}
    if len(units) != 1:
        problems.append(f"database units differ ({', '.join(f'{unit:g}' for unit in sorted(units))} um)")
    tops = collections.defaultdict(list)
    for path, layout in layouts.items():
        tops[layout.top_cell().name].append(path)
    for name, holders in tops.items():
        if len(holders) > 1:
            problems.append(f"top cell {name} is the top of {' and '.join(holders)}")

    # Compare every cell name that two parts share
    holders = collections.defaultdict(list)
    for path, layout in layouts.items():
        for cell in layout.each_cell():
            holders[cell.name].append(path)
    shared = sorted(name for name, paths_of in holders.items() if len(paths_of) > 1)
    log(f"{len(holders)} cell names, {len(shared)} of them in more than one part")
    for name in shared:
        first = holders[name][0]
        reference = contents(layouts[first], layouts[first].cell(name))
        for other in holders[name][1:]:
            found = differences(reference, contents(layouts[other], layouts[other].cell(name)))
            if found:
                problems.append(f"cell {name} differs between {first} and {other}: " + "; ".join(found[:4])
                                + (f"; and {len(found) - 4} more" if len(found) > 4 else ""))
    if problems:
        return problems, None
    log(f"the {len(shared)} shared cells are identical in every part")
    layouts.clear()

    # Load every part into one layout, where a shared cell is read once
    library = db.Layout()
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in paths:
        library.read(str(path), options)
    library_tops = sorted(cell.name for cell in library.top_cells())
    library_cells = sum(1 for _ in library.each_cell())
    if library_tops != sorted(tops) or library_cells != len(holders):
        problems.append(f"the library holds {library_cells} cells and top cells {', '.join(library_tops)}, "
                        f"not {len(holders)} cells and {', '.join(sorted(tops))}")
        return problems, None
    summary = (f"one library of {len(paths)} parts ({', '.join(library_tops)}), {library_cells} cells, "
               f"{len(shared)} shared and identical")
    return [], summary


def run(paths, report=None):
    problems, summary = check([str(path) for path in paths])
    lines = [f"FAIL {problem}" for problem in problems] or [f"PASS, {summary}"]
    if report:
        Path(report).parent.mkdir(parents=True, exist_ok=True)
        Path(report).write_text(f"Library check of {' '.join(str(path) for path in paths)}\n" + "\n".join(lines) + "\n")
    for line in lines:
        print(f"library_check: {line}", flush=True)
    if problems:
        print(f"library_check: FAIL ({len(problems)} problems)", flush=True)
        return 1
    return 0


def self_test(folder):
    work = Path(folder or tempfile.mkdtemp(prefix="library_check_"))
    work.mkdir(parents=True, exist_ok=True)
    generator = CASES_DIR / "make_cases.py"
    log(f"writing the cases with {generator} into {work}")
    subprocess.run([sys.executable, str(generator), str(work)], check=True)

    # Each case: its layouts and the last line or the failure it must print
    cases = [("renamed", ["part_a.gds", "part_b.gds"], "PASS"),
             ("reordered", ["part_a.gds", "part_b_reordered.gds"], "PASS"),
             ("seal_ring_clash", ["part_a_unrenamed.gds", "part_b_unrenamed.gds"], "cell sealring differs"),
             ("child_moved", ["part_a.gds", "part_b_child_moved.gds"], "cell sg13g2_buf_1 differs"),
             ("same_top", ["part_a.gds", "part_a_again.gds"], "top cell part_a is the top of"),
             ("one_part", ["part_a.gds"], "needs two parts"),
             ("missing", ["part_a.gds", "part_c.gds"], "missing"),
             ("not_gds", ["part_a.gds", "not_gds.gds"], "could not be read")]
    wrong = []
    for name, files, expected in cases:
        command = [sys.executable, str(Path(__file__).resolve()), "--gds", *[str(work / file) for file in files]]
        done = subprocess.run(command, capture_output=True, text=True, timeout=300)
        lines = done.stdout.strip().splitlines()
        good = expected == "PASS"
        if good:
            right = done.returncode == 0 and bool(lines) and "PASS" in lines[-1]
        else:
            right = done.returncode == 1 and any(line.startswith("library_check: FAIL") and expected in line for line in lines)
        verdict = next((line for line in lines if "FAIL" in line), lines[-1] if lines else "no output")
        log(f"case {name}: exit {done.returncode}, {verdict.removeprefix('library_check: ')}; "
            f"{'as expected' if right else 'NOT as expected'}")
        if not right:
            wrong.append(name)
            print(done.stdout + done.stderr, flush=True)
    if wrong:
        print(f"library_check: self-test FAIL, {', '.join(wrong)} did not end as expected", flush=True)
        return 1
    print(f"library_check: self-test PASS ({time.time() - START:.1f} s)", flush=True)
    return 0


def main():
    parser = argparse.ArgumentParser(description="Load the parts' layouts into one library and fail on a shared "
                                     "cell name whose contents differ")
    parser.add_argument("--gds", nargs="+", default=[], help="final layout of each part")
    parser.add_argument("--report", help="text file for the verdict")
    parser.add_argument("--self-test", action="store_true", help="run the cases of tests/cases/library_check")
    parser.add_argument("--self-test-dir", help="folder for the self-test's cases")
    args = parser.parse_args()
    if args.self_test:
        return self_test(args.self_test_dir)
    return run(args.gds, args.report)


if __name__ == "__main__":
    sys.exit(main())
