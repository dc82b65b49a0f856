# Core supply pads joined to their own core ring, on the final layout
#
#   openroad -python -exit scripts/check_pad_join.py --level pictor
#   openroad -python -exit scripts/check_pad_join.py --level pictor --dump FILE [--expect fail] [--source NAME]
#   python3 scripts/check_pad_join.py --case tests/cases/pad_join/route17_pictor.case
#   python3 scripts/check_pad_join.py --self-test
#
# A core supply pad (sg13g2_IOPadVdd on VDD, sg13g2_IOPadVss on VSS) feeds the pad ring's bus
# of its net, and the bus reaches the core ring through the power grid's stubs, drawn over the
# cells of the pad row on the top metals. The check reads the special wires of VDD and VSS on
# TopMetal1 and TopMetal2 outside the inner edge of the core rings, their TopVia2 arrays, the
# core rings, and the bus pins of every cell of the pad row, and joins them: shapes on one layer
# that overlap or abut, and shapes on the two layers that a via of the net overlaps. The bus is
# not followed from one cell to the next, so that a stub counts only where it lands.
#
# It fails where a core supply pad has no stub of its own net that joins the pad ring's bus to
# the pad's own ring over the pad itself or over a cell of the pad row within REACH_UM of it on
# the same edge; where a net's ring is not one connected shape; where the layout has no core
# supply pad, no ring or no stub; and on a case file with an unparsed line. It also counts the
# stubs that join a bus to no ring, per edge, and fails where one lands within REACH_UM of a
# core supply pad of its net, since that pad's current then has a stub that ends short.
import argparse
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "pad_join"
NETS = ("VDD", "VSS")
LAYERS = ("TopMetal1", "TopMetal2")
SUPPLY_PADS = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS"}
# One width of the kit's 80 um pad cells: the pad itself, or a cell that begins within a pad of it
REACH_UM = 80.0


class Layout:
    """Rectangles in um: rings, stubs, vias, bus pins and cells of the pad row."""

    def __init__(self):
        self.rings = []  # (net, layer, rect)
        self.wires = []  # (net, layer, rect)
        self.vias = []  # (net, rect)
        self.pins = []  # (cell, net, layer, rect)
        self.cells = {}  # cell -> (master kind, edge, rect)
        self.name = ""


def parse_case(path):
    layout = Layout()
    layout.name = str(path)
    expected = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        try:
            kind = words[0]
            if kind == "expect" and len(words) == 2 and words[1] in ("pass", "fail"):
                expected = words[1]
            elif kind == "level" and len(words) == 2:
                layout.name = words[1]
            elif kind in ("ring", "wire") and len(words) == 7 and words[1] in NETS and words[2] in LAYERS:
                rect = tuple(float(value) for value in words[3:7])
                (layout.rings if kind == "ring" else layout.wires).append((words[1], words[2], rect))
            elif kind == "via" and len(words) == 6 and words[1] in NETS:
                layout.vias.append((words[1], tuple(float(value) for value in words[2:6])))
            elif kind == "pin" and len(words) == 8 and words[2] in NETS and words[3] in LAYERS:
                layout.pins.append((words[1], words[2], words[3], tuple(float(value) for value in words[4:8])))
            elif kind == "cell" and len(words) == 8 and words[3] in ("N", "S", "E", "W"):
                layout.cells[words[1]] = (words[2], words[3], tuple(float(value) for value in words[4:8]))
            else:
                raise ValueError
        except ValueError:
            sys.exit(f"check_pad_join: FAIL, {path}:{number}: unparsed line '{line.strip()}'")
    return layout, expected


def edge_of(rect, core):
    """The one side of the core that a pad-row cell lies beyond, or None."""
    x0, y0, x1, y1 = rect
    cx0, cy0, cx1, cy1 = core
    sides = [side for side, beyond in (("N", y0 > cy1), ("S", y1 < cy0), ("W", x1 < cx0), ("E", x0 > cx1)) if beyond]
    return sides[0] if len(sides) == 1 else None


def from_odb(path):
    """The layout's rectangles, read from a final database."""
    import odb

    db = odb.dbDatabase.create()
    db = odb.read_db(db, str(path))
    block = db.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()

    def um(box):
        return (box.xMin() / unit, box.yMin() / unit, box.xMax() / unit, box.yMax() / unit)

    layout = Layout()
    layout.name = block.getName()
    core = um(block.getCoreArea())
    rings = []
    for net_name in NETS:
        net = block.findNet(net_name)
        if net is None:
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    layers = {via.getBottomLayer().getName(), via.getTopLayer().getName()}
                    if layers == set(LAYERS):
                        layout.vias.append((net_name, um(box)))
                    continue
                layer = box.getTechLayer().getName()
                if layer not in LAYERS:
                    continue
                if box.getWireShapeType() == "RING":
                    rings.append((net_name, layer, um(box)))
                else:
                    layout.wires.append((net_name, layer, um(box)))
    layout.rings = rings
    if rings:
        # Keep what reaches outside the inner edge of the rings, which is all that can join a pad
        inner = inner_edge(rings)
        layout.wires = [wire for wire in layout.wires if not inside(wire[2], inner)]
        layout.vias = [via for via in layout.vias if not inside(via[1], inner)]
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.getType().startswith("PAD"):
            continue
        rect = um(inst.getBBox())
        side = edge_of(rect, core)
        if side is None:
            continue
        kind = SUPPLY_PADS.get(master.getName(), "cell")
        layout.cells[inst.getName()] = (kind, side, rect)
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getName() not in NETS:
                continue
            for layer, rect in iterm.getGeometries():
                if layer.getName() in LAYERS:
                    layout.pins.append((inst.getName(), net.getName(), layer.getName(), um(rect)))
    return layout


def inner_edge(rings):
    """The box inside every ring shape: the core side of the innermost ring."""
    vertical = [rect for _, _, rect in rings if rect[3] - rect[1] > rect[2] - rect[0]]
    horizontal = [rect for _, _, rect in rings if rect[2] - rect[0] >= rect[3] - rect[1]]
    middle_x = sum((rect[0] + rect[2]) / 2 for rect in vertical) / max(1, len(vertical))
    middle_y = sum((rect[1] + rect[3]) / 2 for rect in horizontal) / max(1, len(horizontal))
    west = max([rect[2] for rect in vertical if rect[2] < middle_x], default=middle_x)
    east = min([rect[0] for rect in vertical if rect[0] > middle_x], default=middle_x)
    south = max([rect[3] for rect in horizontal if rect[3] < middle_y], default=middle_y)
    north = min([rect[1] for rect in horizontal if rect[1] > middle_y], default=middle_y)
    return (west, south, east, north)


def inside(rect, box):
    return rect[0] >= box[0] and rect[1] >= box[1] and rect[2] <= box[2] and rect[3] <= box[3]


def touch(a, b):
    """Shapes on one layer that overlap or abut along a length."""
    dx = min(a[2], b[2]) - max(a[0], b[0])
    dy = min(a[3], b[3]) - max(a[1], b[1])
    return dx >= 0 and dy >= 0 and (dx > 0 or dy > 0)


def overlap(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


class Union:
    def __init__(self):
        self.parent = {}

    def find(self, key):
        self.parent.setdefault(key, key)
        while self.parent[key] != key:
            self.parent[key] = self.parent[self.parent[key]]
            key = self.parent[key]
        return key

    def join(self, a, b):
        self.parent[self.find(a)] = self.find(b)


def judge(layout):
    """Messages of the faults found, and the lines of the report."""
    faults = []
    report = []
    supply = {name: cell for name, cell in layout.cells.items() if cell[0] in NETS}
    if not supply:
        faults.append("the layout has no core supply pad")
    for net in NETS:
        rings = [(layer, rect) for ring_net, layer, rect in layout.rings if ring_net == net]
        if not rings:
            faults.append(f"{net} has no core ring")
            continue
        # Nodes: ('r', i) ring shapes, ('w', i) wires, ('p', cell) bus pins of a cell
        shapes = [(("r", i), layer, rect) for i, (layer, rect) in enumerate(rings)]
        shapes += [(("w", i), layer, rect) for i, (wire_net, layer, rect) in enumerate(layout.wires) if wire_net == net]
        pins = [(("p", cell), layer, rect) for cell, pin_net, layer, rect in layout.pins if pin_net == net]
        vias = [rect for via_net, rect in layout.vias if via_net == net]
        union = Union()
        for key, _, _ in shapes + pins:
            union.find(key)
        everything = shapes + pins
        # Bucket by a coarse grid so that the pairs stay few
        grid = defaultdict(list)
        step = 50.0

        def cells_of(rect):
            for gx in range(int(rect[0] // step), int(rect[2] // step) + 1):
                for gy in range(int(rect[1] // step), int(rect[3] // step) + 1):
                    yield gx, gy

        for index, (key, layer, rect) in enumerate(everything):
            for spot in cells_of(rect):
                grid[spot].append(index)
        for index, (key, layer, rect) in enumerate(everything):
            near = {other for spot in cells_of(rect) for other in grid[spot] if other > index}
            for other in near:
                key2, layer2, rect2 = everything[other]
                if key[0] == "p" and key2[0] == "p":
                    continue
                if layer == layer2 and touch(rect, rect2):
                    union.join(key, key2)
        for via in vias:
            lower = [everything[i][0] for spot in cells_of(via) for i in grid[spot]
                     if everything[i][1] == LAYERS[0] and overlap(everything[i][2], via)]
            upper = [everything[i][0] for spot in cells_of(via) for i in grid[spot]
                     if everything[i][1] == LAYERS[1] and overlap(everything[i][2], via)]
            for a in lower:
                for b in upper:
                    if a[0] == "p" and b[0] == "p":
                        continue
                    union.join(a, b)
        ring_roots = {union.find(("r", i)) for i in range(len(rings))}
        if len(ring_roots) != 1:
            faults.append(f"{net} ring is {len(ring_roots)} separate shapes")
        ring_root = union.find(("r", 0))
        # Stubs: groups of wires that touch a bus pin; joined if they hold the ring too
        groups = defaultdict(lambda: {"cells": set(), "wires": 0})
        for key, _, _ in pins:
            groups[union.find(key)]["cells"].add(key[1])
        for key, _, _ in shapes:
            if key[0] == "w":
                groups[union.find(key)]["wires"] += 1
        joined_cells = set()
        short = defaultdict(list)
        counts = defaultdict(lambda: [0, 0])
        for root, group in groups.items():
            if not group["cells"] or (root != ring_root and not group["wires"]):
                continue
            for cell in group["cells"]:
                side = layout.cells[cell][1]
                if root == ring_root:
                    joined_cells.add(cell)
                    counts[side][0] += 1
                else:
                    short[side].append(cell)
                    counts[side][1] += 1
        for side in ("N", "E", "S", "W"):
            report.append(f"{net} {side}: {counts[side][0]} pad-row cells with a stub joined to the {net} ring, "
                          f"{counts[side][1]} with a stub that ends short of it")
        if not joined_cells and not any(short.values()):
            faults.append(f"{net} has no stub from the pad ring's bus")
        for pad, (kind, side, rect) in sorted(supply.items()):
            if kind != net:
                continue
            reach = [(gap(rect, layout.cells[cell][2], side), cell) for cell in joined_cells
                     if layout.cells[cell][1] == side]
            ends = [(gap(rect, layout.cells[cell][2], side), cell) for cell in short[side]]
            nearest = min(reach, default=None)
            if nearest is None or nearest[0] > REACH_UM:
                where = f"nearest at {nearest[0]:.1f} um, over {nearest[1]}" if nearest else "none on its edge"
                faults.append(f"{pad} ({net}, {side} edge) has no stub joined to the {net} ring within "
                              f"{REACH_UM:.0f} um ({where})")
            else:
                report.append(f"{pad} ({net}, {side} edge): stub joined to the ring over {nearest[1]}, "
                              f"{nearest[0]:.1f} um away")
            close = sorted(item for item in ends if item[0] <= REACH_UM)
            if close:
                faults.append(f"{pad} ({net}, {side} edge): {len(close)} stubs within {REACH_UM:.0f} um end short "
                              f"of the {net} ring (first over {close[0][1]})")
    return faults, report


def gap(a, b, side):
    """Distance along the edge between two cells of the pad row, 0 where they overlap or abut."""
    if side in ("N", "S"):
        return max(0.0, max(a[0], b[0]) - min(a[2], b[2]))
    return max(0.0, max(a[1], b[1]) - min(a[3], b[3]))


def write_case(layout, path, source, expect):
    lines = [f"# Generated by scripts/check_pad_join.py --dump from {source}; do not edit",
             f"level {layout.name}"]
    if expect:
        lines.append(f"expect {expect}")
    fmt = "{:.3f}".format
    for net, layer, rect in layout.rings:
        lines.append(f"ring {net} {layer} " + " ".join(map(fmt, rect)))
    for net, layer, rect in layout.wires:
        lines.append(f"wire {net} {layer} " + " ".join(map(fmt, rect)))
    for net, rect in layout.vias:
        lines.append(f"via {net} " + " ".join(map(fmt, rect)))
    for cell, (kind, side, rect) in sorted(layout.cells.items()):
        lines.append(f"cell {cell} {kind} {side} " + " ".join(map(fmt, rect)))
    for cell, net, layer, rect in layout.pins:
        lines.append(f"pin {cell} {net} {layer} " + " ".join(map(fmt, rect)))
    Path(path).write_text("\n".join(lines) + "\n")


def run(layout, quiet=False):
    faults, report = judge(layout)
    if not quiet:
        for line in report:
            print(f"check_pad_join: {line}")
        for fault in faults:
            print(f"check_pad_join: {fault}")
    return faults


def self_test():
    cases = sorted(path for path in CASES.glob("*.case") if path.name != "unparsed.case")
    if not cases:
        sys.exit(f"check_pad_join: FAIL, no cases in {CASES}")
    wrong = 0
    for path in cases:
        layout, expected = parse_case(path)
        if expected is None:
            sys.exit(f"check_pad_join: FAIL, {path} has no 'expect pass' or 'expect fail' line")
        faults = run(layout, quiet=True)
        got = "fail" if faults else "pass"
        mark = "ok" if got == expected else "WRONG"
        wrong += got != expected
        first = f": {faults[0]}" if faults else ""
        print(f"check_pad_join: case {path.name}: expected {expected}, got {got} ({len(faults)} faults){first} {mark}")
    if wrong:
        sys.exit(f"check_pad_join: FAIL, {wrong} of {len(cases)} cases gave the wrong verdict")
    print(f"check_pad_join: self-test passed, {len(cases)} cases")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level")
    parser.add_argument("--build")
    parser.add_argument("--odb")
    parser.add_argument("--case")
    parser.add_argument("--dump")
    parser.add_argument("--expect", choices=("pass", "fail"), help="the verdict that --dump writes into the case")
    parser.add_argument("--source", help="the name of the layout that --dump writes into the case")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        self_test()
        return
    if args.case:
        layout, _ = parse_case(args.case)
        source = args.case
    else:
        if args.odb:
            path = Path(args.odb)
        else:
            sys.path.insert(0, str(Path(__file__).resolve().parent))
            import level as levels

            level = levels.Level(args.level or levels.DEFAULT, args.build)
            path = level.build / "6_final.odb"
        if not path.is_file():
            sys.exit(f"check_pad_join: FAIL, no database {path}")
        layout = from_odb(path)
        source = str(path)
        if args.dump:
            write_case(layout, args.dump, args.source or source, args.expect)
            print(f"check_pad_join: wrote {args.dump}")
    faults = run(layout)
    if faults:
        sys.exit(f"check_pad_join: FAIL, {len(faults)} faults in {source}")
    print(f"check_pad_join: pass, every core supply pad of {layout.name} has a stub joined to its own ring")


if __name__ == "__main__":
    main()
