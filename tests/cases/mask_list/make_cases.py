#!/usr/bin/env python3
# Mask list cases
import sys
from pathlib import Path

import klayout.db as db

ACTIV = (1, 0)
GATPOLY = (5, 0)
METAL1 = (8, 0)
METAL1_FILL = (8, 22)
METAL1_TEXT = (8, 25)
VIA1 = (19, 0)
METAL2 = (10, 0)


def box(x0, y0, x1, y1):
    return db.Box(x0, y0, x1, y1)


# Build the small base layout, with a change applied where asked
def build(change=None, reverse=False):
    layout = db.Layout()
    layout.dbu = 0.001
    layers = {key: layout.layer(*key) for key in (ACTIV, GATPOLY, METAL1, METAL1_FILL, METAL1_TEXT, VIA1, METAL2)}

    # Draw an inverter and a via cell
    inverter = layout.create_cell("sg13g2_inv_1")
    poly_width = 150 if change == "child_changed" else 130
    inverter.shapes(layers[ACTIV]).insert(box(0, 0, 900, 500))
    inverter.shapes(layers[GATPOLY]).insert(box(400, -100, 400 + poly_width, 1900))
    inverter.shapes(layers[METAL1]).insert(box(0, 1700, 1440, 1900))
    via = layout.create_cell("pictor_VIA_Via1_XY" if change == "renamed" else "VIA_Via1_XY")
    via.shapes(layers[METAL1]).insert(box(-95, -145, 95, 145))
    via.shapes(layers[VIA1]).insert(box(-95, -95, 95, 95))
    via.shapes(layers[METAL2]).insert(box(-145, -95, 145, 95))

    # Draw the top cell's own shapes
    top = layout.create_cell("pictor" if change != "no_top" else "other")
    shift = 10 if change == "front_end_moved" else 0
    shapes = [
        (ACTIV, box(5000 + shift, 5000, 6000 + shift, 5600)),
        (METAL1, box(0, 3000, 8000, 3200)),
        (METAL1_FILL, box(9000, 9000, 11000, 11000)),
    ]
    if change == "metal_patch":
        shapes[2] = (METAL1_FILL, box(12000, 9000, 14000, 11000))
    if reverse:
        shapes.reverse()
    for key, shape in shapes:
        top.shapes(layers[key]).insert(shape)
    top.shapes(layers[METAL2]).insert(db.Path([db.Point(1000, 4000), db.Point(7000, 4000)], 200))
    top.shapes(layers[METAL1_TEXT]).insert(db.Text("host_clk", db.Trans(db.Point(100, 3100))))
    if change == "metal_patch":
        top.shapes(layers[METAL2]).insert(db.Path([db.Point(2000, 6000), db.Point(2000, 9000)], 200))

    # Place the cells, one rotated and one as an array
    inverter_at = [db.Trans(0, False, 0, 0), db.Trans(2, True, 3000, 0)]
    if change == "placement_moved":
        inverter_at[1] = db.Trans(2, True, 3480, 0)
    for trans in inverter_at:
        top.insert(db.CellInstArray(inverter.cell_index(), trans))
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(0, 20000), db.Vector(1440, 0), db.Vector(0, 3780), 4, 2))
    via_at = [db.Trans(1000, 3100), db.Trans(7000, 3100)]
    if change == "metal_patch":
        via_at.append(db.Trans(2000, 3100))
    for trans in via_at:
        top.insert(db.CellInstArray(via.cell_index(), trans))
    return layout


def main():
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    cases = {
        "base": build(),
        "identical": build(reverse=True),
        "renamed": build("renamed"),
        "front_end_moved": build("front_end_moved"),
        "child_changed": build("child_changed"),
        "placement_moved": build("placement_moved"),
        "metal_patch": build("metal_patch"),
        "no_top": build("no_top"),
    }
    for name, layout in cases.items():
        layout.write(str(folder / f"{name}.gds"))
        print(f"make_cases: wrote {folder / name}.gds")
    (folder / "not_gds.gds").write_text("not a GDS stream\n")
    print(f"make_cases: wrote {folder / 'not_gds.gds'}")


if __name__ == "__main__":
    main()
