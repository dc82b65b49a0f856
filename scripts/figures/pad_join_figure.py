# Close-up of the core rings and the pad stubs on the top metals, from a final GDS
#
#   QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/figures/pad_join_figure.py \
#     -rd gds=build/pictor/6_final.gds -rd box="380 2110 640 2230" -rd image=doc/figures/pad_join.png
#
# Shows TopMetal1 (126/0, red), TopVia2 (133/0, black) and TopMetal2 (134/0, blue) alone, with
# the cell outlines (189/4), over the box given in um.
import pya

SHOWN = {"126/0": 0xd04040, "134/0": 0x3060d0, "133/0": 0x000000, "189/4": 0x808080}
view = pya.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.add_missing_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    source = node.source.split("@")[0]
    node.visible = source in SHOWN
    if source in SHOWN:
        node.fill_color = SHOWN[source]
        node.frame_color = SHOWN[source]
        node.dither_pattern = 1 if source == "133/0" else 5
    view.set_layer_properties(layer, node)
    layer.next()
x0, y0, x1, y1 = (float(value) for value in box.split())
view.zoom_box(pya.DBox(x0, y0, x1, y1))
view.save_image(image, 1000, int(1000 * (y1 - y0) / (x1 - x0)))
print(f"Wrote {image}")
