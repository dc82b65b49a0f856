# Spare grid over the final layout, for klayout -zz
import csv
import math

import pya

RADIUS_UM = 160.0
CLUSTER_MARGIN_UM = 8.0

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1

# Read the cluster boxes from the spare list
clusters = {}
with open(spares) as handle:
    rows = csv.DictReader(line for line in handle if not line.startswith("#"))
    for row in rows:
        x, y = float(row["x_um"]), float(row["y_um"])
        x0, y0, x1, y1 = clusters.get(row["cluster"], (x, y, x, y))
        clusters[row["cluster"]] = (min(x0, x), min(y0, y), max(x1, x + 2.0), max(y1, y + 3.78))
if not clusters:
    raise RuntimeError(f"{spares} lists no spare cells")

# Draw the layout, then each cluster and the 160 um circle around its centre
view = pya.LayoutView()
view.load_layout(source, options, True)
view.max_hier()
view.add_missing_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
markers = []
for name, (x0, y0, x1, y1) in sorted(clusters.items()):
    box = pya.Marker(view)
    box.set(pya.DBox(x0 - CLUSTER_MARGIN_UM, y0 - CLUSTER_MARGIN_UM, x1 + CLUSTER_MARGIN_UM, y1 + CLUSTER_MARGIN_UM))
    box.color = 0xD00000
    box.frame_color = 0xD00000
    box.line_width = 2
    box.dither_pattern = 0
    markers.append(box)
    cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
    points = [pya.DPoint(cx + RADIUS_UM * math.cos(2 * math.pi * k / 72), cy + RADIUS_UM * math.sin(2 * math.pi * k / 72))
              for k in range(72)]
    circle = pya.Marker(view)
    circle.set(pya.DPolygon(points))
    circle.frame_color = 0x0050D0
    circle.line_width = 1
    circle.dither_pattern = 1
    markers.append(circle)
view.save_image(image, int(width), int(width))
print(f"Wrote {image} with {len(clusters)} clusters")
