# Layout outline for the pictures
import argparse
import json
import os
import sys

import numpy as np
import odb

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("output")
parser.add_argument("--bin", type=float, default=0.0, help="density bin in um, 0 for no density grid")
parser.add_argument("--base", help="unpatched database, to compare the touched nets' wiring with")
parser.add_argument("--plan", help="patch plan that names the touched nets")
parser.add_argument("--margin", type=float, default=15.0, help="margin in um round the patch region")
args = parser.parse_args(sys.argv[1:])
if bool(args.base) != bool(args.plan):
    sys.exit("dump_layout: --base and --plan go together")
for path in [args.database] + ([args.base, args.plan] if args.base else []):
    if not os.path.isfile(path):
        sys.exit(f"dump_layout: {path} is missing")


def read_block(path):
    print(f"dump_layout: reading {path}", flush=True)
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"dump_layout: {path} holds no block")
    return database, chip.getBlock()


database, block = read_block(args.database)
units = block.getDbUnitsPerMicron()


def microns(box):
    return [box.xMin() / units, box.yMin() / units, box.xMax() / units, box.yMax() / units]


# Plain integer tuples, because every odb rectangle still alive at exit prints a leak warning
def edges(box):
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


outline = {
    "database": args.database,
    "design": block.getName(),
    "die": microns(block.getDieArea()),
    "core": microns(block.getCoreArea()),
    "pads": [],
    "macros": [],
    "blockages": [],
    "obstructions": [],
    "straps": [],
}

# Collect pads, bond pads and macros
cells = []
for inst in block.getInsts():
    master = inst.getMaster()
    kind = master.getType()
    if not inst.isPlaced():
        continue
    entry = {"name": inst.getName(), "master": master.getName(), "class": kind, "box": microns(inst.getBBox())}
    if kind.startswith("PAD") or kind.startswith("COVER"):
        outline["pads"].append(entry)
    elif master.isBlock():
        entry["orient"] = inst.getOrient()
        entry["pins"] = [[iterm.getMTerm().getName(), layer.getName(), microns(box)]
                         for iterm in inst.getITerms() for layer, box in iterm.getGeometries()]
        outline["macros"].append(entry)
    elif kind.startswith("CORE") and kind != "CORE_SPACER":
        cells.append(entry["box"])

# Collect placement blockages and routing obstructions
for blockage in block.getBlockages():
    outline["blockages"].append({"box": microns(blockage.getBBox()), "soft": bool(blockage.isSoft())})
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    outline["obstructions"].append({"layer": box.getTechLayer().getName(), "box": microns(box)})

# Collect the supply straps; the row rails and the grid's fill shapes would cover the core
for net in block.getNets():
    if not net.isSpecial():
        continue
    for swire in net.getSWires():
        for shape in swire.getWires():
            if shape.isVia() or shape.getWireShapeType() in ("FOLLOWPIN", "DRCFILL"):
                continue
            outline["straps"].append({"net": net.getName(), "layer": shape.getTechLayer().getName(),
                                      "type": shape.getWireShapeType(), "box": microns(shape)})

print(f"dump_layout: {len(outline['pads'])} pad ring cells, {len(outline['macros'])} macros, "
      f"{len(outline['blockages'])} blockages, {len(outline['obstructions'])} obstructions, "
      f"{len(outline['straps'])} strap shapes, {len(cells)} placed standard cells", flush=True)


def add_boxes(grid, boxes, x0, y0, size):
    """Add the area of each box to the bins that it overlaps."""
    if len(boxes) == 0:
        return
    boxes = np.asarray(boxes, dtype=float)
    rows, columns = grid.shape
    first_x = np.floor((boxes[:, 0] - x0) / size).astype(int)
    first_y = np.floor((boxes[:, 1] - y0) / size).astype(int)
    span_x = int(np.max(np.ceil((boxes[:, 2] - x0) / size).astype(int) - first_x))
    span_y = int(np.max(np.ceil((boxes[:, 3] - y0) / size).astype(int) - first_y))
    for step_x in range(max(span_x, 1)):
        column = first_x + step_x
        left = x0 + column * size
        width = np.clip(np.minimum(boxes[:, 2], left + size) - np.maximum(boxes[:, 0], left), 0.0, None)
        for step_y in range(max(span_y, 1)):
            row = first_y + step_y
            bottom = y0 + row * size
            height = np.clip(np.minimum(boxes[:, 3], bottom + size) - np.maximum(boxes[:, 1], bottom), 0.0, None)
            inside = (column >= 0) & (column < columns) & (row >= 0) & (row < rows) & (width * height > 0.0)
            np.add.at(grid, (row[inside], column[inside]), (width * height)[inside])


# Bin the cell area, and the row area that no hard blockage covers on a grid of every edge, in database units
if args.bin > 0.0:
    if not cells:
        sys.exit(f"dump_layout: {args.database} has no placed standard cells to bin")
    core_x0, core_y0, core_x1, core_y1 = edges(block.getCoreArea())
    size = round(args.bin * units)
    columns = -(-(core_x1 - core_x0) // size)
    rows = -(-(core_y1 - core_y0) // size)
    cell_area = np.zeros((rows, columns))
    add_boxes(cell_area, cells, core_x0 / units, core_y0 / units, args.bin)

    row_boxes = [edges(row.getBBox()) for row in block.getRows()]
    blocked = [edges(blockage.getBBox()) for blockage in block.getBlockages() if not blockage.isSoft()]
    x_bins = [core_x0 + column * size for column in range(columns)] + [core_x1]
    y_bins = [core_y0 + row * size for row in range(rows)] + [core_y1]
    xs = sorted(set(x_bins + [min(max(box[index], core_x0), core_x1) for box in row_boxes + blocked
                              for index in (0, 2)]))
    ys = sorted(set(y_bins + [min(max(box[index], core_y0), core_y1) for box in row_boxes + blocked
                              for index in (1, 3)]))
    free = np.zeros((len(ys) - 1, len(xs) - 1), dtype=bool)

    def cells_of(box):
        x0, x1 = np.searchsorted(xs, [max(box[0], core_x0), min(box[2], core_x1)])
        y0, y1 = np.searchsorted(ys, [max(box[1], core_y0), min(box[3], core_y1)])
        return slice(y0, y1), slice(x0, x1)

    for box in row_boxes:
        free[cells_of(box)] = True
    for box in blocked:
        free[cells_of(box)] = False
    area = np.outer(np.diff(ys), np.diff(xs)) * free / (units * units)
    row_area = np.add.reduceat(np.add.reduceat(area, np.searchsorted(ys, y_bins[:-1]), axis=0),
                               np.searchsorted(xs, x_bins[:-1]), axis=1)
    outline["density"] = {"bin": args.bin, "origin": outline["core"][:2], "cell_area": cell_area.round(3).tolist(),
                          "row_area": row_area.round(3).tolist()}
    print(f"dump_layout: {rows} x {columns} bins of {args.bin:g} um, cell area {cell_area.sum():.0f} um2, "
          f"free row area {row_area.sum():.0f} um2", flush=True)


def wiring(net):
    """The net's wire segments and vias, keyed by layer and position in database units."""
    shapes = {}
    wire = net.getWire() if net is not None else None
    if wire is None:
        return shapes
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                via = box.getTechVia() or box.getVia()
                x, y = box.getViaXY()
                cuts = [part.getTechLayer().getName() for part in via.getBoxes()
                        if part.getTechLayer().getType() == "CUT"]
                layer = cuts[0] if cuts else via.getName()
                shapes[("via", via.getName(), x, y)] = {"via": True, "layer": layer,
                                                        "box": [x / units, y / units, x / units, y / units]}
            else:
                layer = box.getTechLayer().getName()
                shapes[(layer,) + edges(box)] = {"via": False, "layer": layer, "box": microns(box)}
    return shapes


def pins(net):
    if net is None:
        return set()
    return {(iterm.getInst().getName(), iterm.getMTerm().getName()) for iterm in net.getITerms()}


def instance_entry(inst):
    return {"name": inst.getName(), "master": inst.getMaster().getName(), "box": microns(inst.getBBox())}


# Compare each touched net's wiring and pins in both databases. Wire patch rectangles (RECT in the
# DEF) are not reachable through dbWirePathItr, so they are left out of the picture.
if args.base:
    with open(args.plan) as handle:
        plan = json.load(handle)
    if not plan:
        sys.exit(f"dump_layout: {args.plan} names no net")
    base_database, base_block = read_block(args.base)
    nets = []
    moves = {}
    drivers = {}
    for name, entry in plan.items():
        old_net, new_net = base_block.findNet(name), block.findNet(name)
        if new_net is None:
            sys.exit(f"dump_layout: net {name} is not in {args.database}")
        old, new = wiring(old_net), wiring(new_net)
        shapes = ([dict(old[key], kind="removed") for key in old.keys() - new.keys()] +
                  [dict(old[key], kind="kept") for key in old.keys() & new.keys()] +
                  [dict(new[key], kind="new") for key in new.keys() - old.keys()])
        nets.append({"name": name, "mode": entry.get("mode", "reroute"), "shapes": shapes})
        old_pins, new_pins = pins(old_net), pins(new_net)
        for inst, pin in old_pins ^ new_pins:
            moves.setdefault(inst, {}).setdefault(pin, set()).add("new" if (inst, pin) in new_pins else "old")
        if entry.get("mode") == "keep":
            for iterm in new_net.getITerms():
                if iterm.isOutputSignal():
                    drivers.setdefault(iterm.getInst().getName(), []).append(name)
        counts = {kind: sum(shape["kind"] == kind for shape in shapes) for kind in ("removed", "kept", "new")}
        print(f"dump_layout: {name} ({entry.get('mode')}) removed {counts['removed']}, kept {counts['kept']}, "
              f"new {counts['new']} shapes", flush=True)

    # Name the cells that the patch uses: every cell with a moved pin, and the drivers of kept nets
    used = []
    for name in sorted(moves.keys() | drivers.keys()):
        inst = block.findInst(name)
        if inst is None:
            sys.exit(f"dump_layout: instance {name} is not in {args.database}")
        pin_moves = moves.get(name, {})
        used.append(dict(instance_entry(inst),
                         moved=sorted(pin for pin, sides in pin_moves.items() if sides == {"old", "new"}),
                         connected=sorted(pin for pin, sides in pin_moves.items() if sides == {"new"}),
                         opened=sorted(pin for pin, sides in pin_moves.items() if sides == {"old"}),
                         drives=drivers.get(name, [])))

    # Frame the touched wiring and the used cells with a margin
    boxes = [shape["box"] for net in nets for shape in net["shapes"]] + [cell["box"] for cell in used]
    window = [min(box[0] for box in boxes) - args.margin, min(box[1] for box in boxes) - args.margin,
              max(box[2] for box in boxes) + args.margin, max(box[3] for box in boxes) + args.margin]
    cells = []
    for inst in block.getInsts():
        kind = inst.getMaster().getType()
        if inst.isPlaced() and kind.startswith("CORE") and kind != "CORE_SPACER":
            box = microns(inst.getBBox())
            if box[0] < window[2] and window[0] < box[2] and box[1] < window[3] and window[1] < box[3]:
                cells.append(instance_entry(inst))
    outline["patch"] = {"base": args.base, "plan": args.plan, "window": window, "nets": nets, "used": used,
                        "cells": cells}
    print(f"dump_layout: patch window {window[0]:.1f} {window[1]:.1f} {window[2]:.1f} {window[3]:.1f} um, "
          f"{len(used)} used cells, {len(cells)} cells in the window", flush=True)

with open(args.output, "w") as handle:
    json.dump(outline, handle)
print(f"dump_layout: wrote {args.output}")
