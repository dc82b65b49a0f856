# Final layout: stream, seal ring and fill
import argparse
import os
import subprocess
import sys
import time

import klayout.db as db

PIN_DATATYPE = 2
LABEL_DATATYPE = 25
FILL_DATATYPE = 22
OUTLINE = (189, 4)
EDGE_SEAL = (39, 0)

# Metal fill: layer, GDS number, square sizes with their pitch from large to small, clearance to drawn
# shapes (um), and whether the routing channels take cut pieces. Each smaller square fills what the
# larger ones leave. Squares are 1 to 5 um wide (MFil.a1, MFil.a2) and at least 0.5 um apart (MFil.b
# asks 0.42); the largest, 4 um at a 5 um pitch, cover 64%, under the 75% ceiling of MFil.k. Metal
# fill keeps 0.45 um from the layer's own shapes (MFil.c asks 0.42), top metal 3.5 um (TM1Fil.c 3.0).
# Squares left the core's Metal2 and Metal3 at 21 to 24% in 800 um windows (route-4, M2Fil.h and
# M3Fil.h ask 25%) and Metal2 at 32.6% of the chip (M2.j asks 35%), because the channels between
# routes are narrow and long. There the free area is cut into pieces of at most 4.5 um on a 5 um
# grid, and every part narrower than 1 um is dropped, which raised a core window from 22 to 38%.
METAL_FILL = [
    ("Metal1", 8, [(2.0, 3.0), (1.0, 1.5)], 0.5, False),
    ("Metal2", 10, [(4.0, 5.0)], 0.45, True),
    ("Metal3", 30, [(4.0, 5.0)], 0.45, True),
    ("Metal4", 50, [(4.0, 5.0), (2.0, 2.6), (1.0, 1.5)], 0.45, False),
    ("Metal5", 67, [(4.0, 5.0), (2.0, 2.6), (1.0, 1.5)], 0.45, False),
    ("TopMetal1", 126, [(6.0, 9.5)], 3.5, False),
    ("TopMetal2", 134, [(6.0, 9.5)], 3.5, False),
]
PIECE_SIZE = 4.5
PIECE_PITCH = 5.0
PIECE_WIDTH = 1.0
PIECE_SPACE = 0.42
FILL_SPACE = 0.5

# A cell with no more shapes than this on a layer is flattened for the fill's keep-out, not covered
FLATTENED_SHAPES = 4

# Front-end fill goes only where no cell is, in rows of Activ squares with a GatPoly strip between
# them, each 1.1 um from the other (AFil.c, GFil.d). The strips are wide because the rows leave
# little room outside the cells, and GatPoly falls shorter of its density than Activ.
ACTIV = 1
GATPOLY = 5
ACTIV_BOX = 4.0
ACTIV_PITCH_X = 5.0
POLY_WIDTH = 5.0
POLY_HEIGHT = 4.8
POLY_PITCH_X = 5.8
FRONT_GAP = 1.1
FRONT_PITCH_Y = ACTIV_BOX + 2 * FRONT_GAP + POLY_HEIGHT
CELL_CLEARANCE = 1.5

# Fill stays this far inside the seal ring
SEAL_CLEARANCE = 10.0


def log(message):
    print(f"[gds {time.strftime('%H:%M:%S')}] {message}", flush=True)


def stream(args):
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    # Give the LEFs and the map by full path, because the technology file's own paths count from the DEF's folder
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.map_file = os.path.abspath(args.map)
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{args.def_file}: no cell {args.top}")
    log(f"read {args.def_file}: {top.child_instances()} instances")

    # Note the via cells written from the DEF, before any cell layout brings its own
    vias = {cell.name for cell in layout.each_cell() if cell.name.startswith("VIA")}

    # Take each cell's drawing from its GDS, where one exists. Cells emptied here become ghost cells, which
    # a read fills, while a cell that two SRAM layouts share is taken from the first alone.
    used = {layout.cell(index).name for index in top.each_child_cell()}
    files, drawn = [], set()
    for path in args.gds:
        other = db.Layout()
        other.read(path)
        if used & {cell.name for cell in other.each_cell()}:
            files.append(path)
            drawn.update(cell.name for cell in other.each_cell())
    kept_abstracts = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
            continue
        if cell.name in drawn:
            cell.clear()
            cell.ghost_cell = True
        else:
            kept_abstracts.append(cell)
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in files:
        layout.read(path, merge)
        log(f"merged {path}")

    # A cell with no layout keeps only its outline, pins and labels, as a black box
    for cell in kept_abstracts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if (info.layer, info.datatype) != OUTLINE and info.datatype not in (0, PIN_DATATYPE, LABEL_DATATYPE):
                cell.shapes(index).clear()
        log(f"no layout for {cell.name}: drawn as its abstract's pins")

    # Copy the design alone into a fresh layout, which drops unused library cells
    result = db.Layout()
    result.dbu = layout.dbu
    design = result.create_cell(args.top)
    design.copy_tree(top)
    empty = [result.cell(index).name for index in design.each_child_cell()
             if result.cell(index).is_empty() and not result.cell(index).name.startswith("VIA")]
    if empty:
        sys.exit(f"cells without layout or abstract: {', '.join(sorted(empty)[:10])}")

    copy_pins(result, design)
    return result, design, vias


def copy_pins(layout, top):
    """Put every labelled top-level pin shape on the pin datatype too, where the stream left it on drawing alone."""
    present, copied = 0, 0
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if info.datatype != LABEL_DATATYPE:
            continue
        drawing = db.Region(top.shapes(layout.layer(info.layer, 0)))
        pin_layer = layout.layer(info.layer, PIN_DATATYPE)
        pins = db.Region(top.shapes(pin_layer))
        for label in top.shapes(index).each():
            if not label.is_text():
                continue
            point = label.text.trans.disp
            probe = db.Region(db.Box(point.x - 1, point.y - 1, point.x + 1, point.y + 1))
            if not pins.interacting(probe).is_empty():
                present += 1
                continue
            for polygon in drawing.interacting(probe).each():
                top.shapes(pin_layer).insert(polygon)
                copied += 1
    log(f"top-level pins: {present} labelled pins on datatype {PIN_DATATYPE} already, {copied} shapes copied there")
    if present + copied == 0:
        sys.exit("no top-level pin has a label")


def seal(args, layout, top):
    """Add the kit's seal ring round the die, in the design's top cell."""
    merged = args.out + ".merged.gds"
    sealed = args.out + ".sealed.gds"
    layout.write(merged)
    box = top.dbbox()
    klayout_path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout")
    environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=klayout_path)
    script = os.path.join(klayout_path, "tech", "scripts", "sealring.py")
    command = ["klayout", "-n", "sg13g2", "-zz", "-r", script,
               "-rd", f"width={box.width():.3f}", "-rd", f"height={box.height():.3f}",
               "-rd", f"offset_x={box.left:.3f}", "-rd", f"offset_y={box.bottom:.3f}",
               "-rd", f"input={merged}", "-rd", f"output={sealed}"]
    log("adding the seal ring: " + " ".join(command[4:]))
    subprocess.run(command, check=True, env=environment)
    result = db.Layout()
    result.read(sealed)
    os.remove(merged)
    os.remove(sealed)
    top = result.cell(args.top)
    rings = [cell.name for cell in result.each_cell() if cell.name != args.top and "sealring" in cell.name.lower()]
    if not rings:
        sys.exit("the seal ring script added no seal ring cell")
    log(f"seal ring {rings[0]} placed over the die {box}")
    return result, top, rings


def grid_boxes(area, width, height, pitch_x, pitch_y, offset_y, dbu):
    """Boxes on a grid over the area's bounding box that lie wholly inside it."""
    box = area.bbox()
    w, h = round(width / dbu), round(height / dbu)
    px, py = round(pitch_x / dbu), round(pitch_y / dbu)
    x0 = box.left - box.left % px
    y0 = box.bottom - box.bottom % py + round(offset_y / dbu)
    grid = db.Region()
    for y in range(y0, box.top - h + 1, py):
        for x in range(x0, box.right - w + 1, px):
            grid.insert(db.Box(x, y, x + w, y + h))
    # Keep the boxes that the area leaves whole, which is far faster than an inside test against an
    # area with many holes
    return (grid & area).with_area(w * h, None, False)


def channel_pieces(area, dbu):
    """The free area cut on a grid into pieces no wider than the fill's maximum, less every part
    narrower than its minimum width. A piece with a step or notch under the minimum width or space
    (measured corner to corner) is dropped whole."""
    um = lambda value: round(value / dbu)
    tiles = grid_boxes(db.Region(area.bbox()), PIECE_SIZE, PIECE_SIZE, PIECE_PITCH, PIECE_PITCH, 0.0, dbu)
    half = um(PIECE_WIDTH / 2)
    pieces = ((area & tiles).sized(-half).sized(half) & area & tiles).merged()
    markers = pieces.width_check(um(PIECE_WIDTH)).polygons() + pieces.space_check(um(PIECE_SPACE)).polygons()
    return pieces - pieces.interacting(markers)


def keepout(layout, top, layer, placed):
    """What fill on the layer must keep clear of: the top cell's own shapes and vias flattened, the
    cells with a few shapes on the layer (row fill, whose rails leave room between them) flattened
    too, and the whole box of every other placed cell that draws on the layer, which spares
    flattening the rows."""
    shapes = top.begin_shapes_rec(layer)
    boxes = db.Region()
    for index, places in placed.items():
        cell = layout.cell(index)
        count = sum(1 for _ in cell.begin_shapes_rec(layer)) if not cell.bbox(layer).empty() else 0
        if count == 0 or count > FLATTENED_SHAPES:
            shapes.unselect_cells(cell.name)
        if count > FLATTENED_SHAPES:
            boxes += places
    return db.Region(shapes) + boxes


def fill(layout, top):
    dbu = layout.dbu
    um = lambda value: round(value / dbu)

    # Inside the seal ring, away from it
    ring = db.Region(top.begin_shapes_rec(layout.layer(*EDGE_SEAL))).merged()
    if ring.is_empty():
        sys.exit("no EdgeSeal shapes: fill needs the seal ring first")
    inner = ring.holes().sized(-um(SEAL_CLEARANCE))

    # Every instance's box; macros and pads take no fill at all, cells none on the front end
    cells, blocks, placed = db.Region(), db.Region(), {}
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        if "sealring" in cell.name.lower() or cell.name.startswith("VIA"):
            continue
        box = instance.bbox()
        placed.setdefault(instance.cell_index, db.Region()).insert(box)
        if box.width() > um(50) or box.height() > um(50):
            blocks.insert(box)
        else:
            cells.insert(box)
    blocks.merge()
    cells.merge()
    log(f"fill area {inner.area() * dbu * dbu / 1e6:.2f} mm2, {blocks.count()} macro and pad areas")

    added = {}
    for name, number, squares, clearance, cut in METAL_FILL:
        drawn = keepout(layout, top, layout.layer(number, 0), placed)
        drawn += keepout(layout, top, layout.layer(number, PIN_DATATYPE), placed)
        area = inner - blocks.sized(um(clearance)) - drawn.sized(um(clearance))
        counts = []
        for size, pitch in squares:
            boxes = grid_boxes(area, size, size, pitch, pitch, 0.0, dbu)
            top.shapes(layout.layer(number, FILL_DATATYPE)).insert(boxes)
            area -= boxes.sized(um(pitch - size if not cut else FILL_SPACE))
            counts.append(boxes.count())
        if cut:
            pieces = channel_pieces(area, dbu)
            top.shapes(layout.layer(number, FILL_DATATYPE)).insert(pieces)
            area -= pieces.sized(um(FILL_SPACE))
            counts.append(pieces.count())
            boxes = grid_boxes(area, 1.0, 1.0, 1.5, 1.5, 0.0, dbu)
            top.shapes(layout.layer(number, FILL_DATATYPE)).insert(boxes)
            counts.append(boxes.count())
        added[name] = sum(counts)
        log(f"{name}: {' + '.join(str(count) for count in counts)} fill squares")

    front = inner - blocks.sized(um(CELL_CLEARANCE)) - cells.sized(um(CELL_CLEARANCE))
    activ = grid_boxes(front, ACTIV_BOX, ACTIV_BOX, ACTIV_PITCH_X, FRONT_PITCH_Y, 0.0, dbu)
    poly_offset = ACTIV_BOX + FRONT_GAP
    poly = grid_boxes(front, POLY_WIDTH, POLY_HEIGHT, POLY_PITCH_X, FRONT_PITCH_Y, poly_offset, dbu)
    top.shapes(layout.layer(ACTIV, FILL_DATATYPE)).insert(activ)
    top.shapes(layout.layer(GATPOLY, FILL_DATATYPE)).insert(poly)
    log(f"Activ: {activ.count()} fill boxes, GatPoly: {poly.count()} fill boxes")
    return added


def densities(layout, top):
    die = db.Region(top.bbox())
    ring = db.Region(top.begin_shapes_rec(layout.layer(*EDGE_SEAL)))
    chip = die.area() if ring.is_empty() else ring.bbox().area()
    lines = []
    for name, number in [("Activ", ACTIV), ("GatPoly", GATPOLY)] + [(entry[0], entry[1]) for entry in METAL_FILL]:
        region = db.Region(top.begin_shapes_rec(layout.layer(number, 0)))
        region += db.Region(top.begin_shapes_rec(layout.layer(number, FILL_DATATYPE)))
        lines.append(f"{name:10s} {100.0 * region.merged().area() / chip:6.1f} %")
    return lines


def name_for_part(layout, part, names):
    """Put the part's name in front of the cells that the flow draws itself. Both parts of the chip
    then load into one library, where a seal ring or via cell of one name would take one part's
    drawing for both. The kit's cells and the ADC's layout keep their names."""
    renamed = {}
    for name in sorted(names):
        cell = layout.cell(name)
        if cell is None:
            continue
        wanted = f"{part}_{name}"
        if layout.cell(wanted) is not None:
            sys.exit(f"cannot rename {name}: the layout already has a cell {wanted}")
        cell.name = wanted
        renamed[name] = wanted
    return renamed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report")
    args = parser.parse_args()

    layout, top, vias = stream(args)
    layout, top, rings = seal(args, layout, top)
    fill(layout, top)
    lines = densities(layout, top)
    for line in lines:
        log(f"density {line}")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("Layer density over the seal ring's box, drawn and fill\n")
            handle.writelines(line + "\n" for line in lines)

    # Rename last, because the fill above tells seal ring and vias apart by their names
    renamed = name_for_part(layout, args.top, vias | set(rings))
    log(f"named {len(renamed)} cells for {args.top}, the seal ring {', '.join(renamed[ring] for ring in rings)} among them")
    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(args.out, options)
    log(f"wrote {args.out}")


if __name__ == "__main__":
    main()
