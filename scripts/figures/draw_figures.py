# Layout pictures for the documents
#
# Run in KLayout with its Qt painter, which needs a platform plugin but no display:
#   QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r scripts/figures/draw_figures.py \
#     -rd figure=floorplan -rd layout=3_pdn.json -rd image=doc/figures/floorplan.png
# figure is floorplan, density, congestion or patch. congestion also takes -rd table=<heat map csv>, and
# patch needs a dump written with --base and --plan.
import csv
import json
import math
import os
import re
import sys

import pya

GENERATOR = "scripts/figures/draw_figures.py"
WIDTH = 1600
FONT = "DejaVu Sans"

COLOURS = {
    "VDD": "#d62728",
    "VSS": "#1f5fb4",
    "VDD light": "#f0a8a8",
    "VSS light": "#a8bfe8",
    "AVDD": "#e377c2",
    "AVSS": "#17becf",
    "signal pad": "#9ecae1",
    "core supply pad": "#fcbba1",
    "io supply pad": "#c7e9c0",
    "analog pad": "#bcbddc",
    "pad filler": "#e4e4e4",
    "bond pad": "#7f7f7f",
    "sram": "#fdd49e",
    "adc": "#cbc9e2",
    "pin": "#000000",
    "halo": "#8c6d31",
    "soft": "#969696",
    "cell keep-out": "#e6550d",
    "wire keep-out": "#54278f",
    "macro mask": "#d9d9d9",
    "outline": "#000000",
    "muted": "#555555",
    "removed": "#d62728",
    "kept": "#2ca02c",
    "new": "#1f5fb4",
    "cell": "#c8c8c8",
    "used cell": "#fdd49e",
}

# Sequential palettes, given by their anchor colours
DENSITY_PALETTE = ["#440154", "#3b528b", "#21918c", "#5ec962", "#fde725"]
CONGESTION_PALETTE = ["#313695", "#4575b4", "#74add1", "#abd9e9", "#e0f3f8", "#ffffbf", "#fee090", "#fdae61",
                      "#f46d43", "#d73027", "#a50026"]
OVERFLOW = "#000000"

# Painters left open when a drawing stops would crash KLayout on exit, so every canvas is kept here
canvases = []


def fail(message):
    """Stop with an error; KLayout takes only an integer from sys.exit and drops a message."""
    print(f"draw_figures: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def setting(name):
    value = globals().get(name)
    if value is None:
        fail(f"-rd {name}=... is missing")
    return value


def colour(name, alpha=255):
    result = pya.QColor(COLOURS.get(name, name))
    result.setAlpha(alpha)
    return result


def palette_colour(anchors, fraction):
    fraction = min(max(fraction, 0.0), 1.0) * (len(anchors) - 1)
    index = min(int(fraction), len(anchors) - 2)
    low, high = pya.QColor(anchors[index]), pya.QColor(anchors[index + 1])
    step = fraction - index
    return pya.QColor(round(low.red + step * (high.red - low.red)),
                      round(low.green + step * (high.green - low.green)),
                      round(low.blue + step * (high.blue - low.blue)))


def short_name(name):
    """Instance name without its hierarchy and the wrapper's macro level."""
    parts = [part for part in re.split(r"[./]", name.replace("\\", "")) if part]
    if len(parts) > 1 and parts[-1] == "u_macro":
        parts.pop()
    return parts[-1]


def pad_name(name):
    return name[len("u_pad_"):] if name.startswith("u_pad_") else name


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def grown(box, margin):
    return [box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin]


def load(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        return json.load(handle)


class Canvas:
    """A white picture with its painter and text helpers, in pixels."""

    def __init__(self, width, height):
        canvases.append(self)
        self.image = pya.QImage(width, height, pya.QImage.Format_RGB32)
        self.image.fill(pya.QColor("#ffffff"))
        self.painter = pya.QPainter(self.image)
        self.painter.setRenderHint(pya.QPainter.Antialiasing, True)
        self.painter.setRenderHint(pya.QPainter.TextAntialiasing, True)

    def font(self, size, bold=False):
        font = pya.QFont(FONT)
        font.setPixelSize(int(size))
        font.setBold(bold)
        return font

    def text_width(self, text, size, bold=False):
        return pya.QFontMetricsF(self.font(size, bold)).boundingRect(text).width

    def text(self, x, y, text, size, bold=False, align="left", backing=False, rotate=0.0, name="outline"):
        """Text whose baseline starts, centres or ends at pixel x y."""
        font = self.font(size, bold)
        metrics = pya.QFontMetricsF(font)
        width = metrics.boundingRect(text).width
        offset = {"left": 0.0, "centre": -width / 2.0, "right": -width}[align]
        self.painter.save()
        self.painter.translate(x, y)
        self.painter.rotate(rotate)
        if backing:
            margin = size * 0.2
            self.painter.fillRect(pya.QRectF(offset - margin, -metrics.ascent() - margin,
                                             width + 2 * margin, metrics.height() + 2 * margin),
                                  pya.QColor(255, 255, 255, 225))
        self.painter.setFont(font)
        self.painter.setPen(pya.QPen(colour(name)))
        self.painter.drawText(pya.QPointF(offset, 0.0), text)
        self.painter.restore()

    def pen(self, name, width, dashed=False):
        pen = pya.QPen(colour(name))
        pen.setWidthF(width)
        if dashed:
            pen.setStyle(pya.Qt.DashLine)
        self.painter.setPen(pen)
        self.painter.setBrush(pya.QBrush(pya.Qt.NoBrush))

    def line(self, start, end, name="outline", width=1.5):
        self.pen(name, width)
        self.painter.drawLine(pya.QPointF(*start), pya.QPointF(*end))

    def arrow(self, start, end, name="outline", width=2.0):
        """A dimension line with a head at both ends."""
        self.line(start, end, name, width)
        length = math.hypot(end[0] - start[0], end[1] - start[1]) or 1.0
        ux, uy = (end[0] - start[0]) / length, (end[1] - start[1]) / length
        for (x, y), sign in ((start, 1.0), (end, -1.0)):
            for side in (-1.0, 1.0):
                self.line((x, y), (x + sign * 10 * ux - side * 5 * uy, y + sign * 10 * uy + side * 5 * ux), name, width)

    def close(self):
        if self.painter.isActive():
            self.painter.end()

    def save(self, path, sources, height):
        """Write the picture cut below height pixels, with its generator and sources in its text chunks."""
        self.close()
        image = self.image.copy(0, 0, self.image.width(), int(math.ceil(height)))
        image.setText("Software", GENERATOR)
        image.setText("Source", ", ".join(sources))
        if not image.save(path, "PNG", 0):
            fail(f"cannot write {path}")
        print(f"draw_figures: wrote {path}, {image.width()} x {image.height()} px, "
              f"{os.path.getsize(path) // 1024} kB")


class View:
    """A window of the layout in microns, mapped onto a square of pixels of a canvas."""

    def __init__(self, canvas, window, left, top, size):
        self.canvas = canvas
        self.painter = canvas.painter
        self.window = window
        self.scale = size / max(window[2] - window[0], window[3] - window[1])
        self.left = left
        self.top = top
        self.right = left + (window[2] - window[0]) * self.scale
        self.bottom = top + (window[3] - window[1]) * self.scale

    def point(self, x, y):
        return (self.left + (x - self.window[0]) * self.scale, self.bottom - (y - self.window[1]) * self.scale)

    def rect(self, box, minimum=0.0):
        left, bottom = self.point(box[0], box[1])
        right, top = self.point(box[2], box[3])
        width, height = right - left, bottom - top
        if width < minimum:
            left, width = (left + right - minimum) / 2.0, minimum
        if height < minimum:
            top, height = (top + bottom - minimum) / 2.0, minimum
        return pya.QRectF(left, top, width, height)

    def clip(self, box=None):
        self.painter.setClipRect(self.rect(box or self.window))

    def unclip(self):
        self.painter.setClipping(False)

    def fill(self, box, fill, minimum=0.0):
        """A filled box snapped to whole pixels, so that its edges stay sharp and neighbours share no seam."""
        rect = self.rect(box, minimum)
        left, top = round(rect.left), round(rect.top)
        width = max(round(rect.right) - left, 1)
        height = max(round(rect.bottom) - top, 1)
        self.painter.fillRect(pya.QRect(left, top, width, height), fill)

    def hatch(self, box, name, style):
        brush = pya.QBrush(style)
        brush.setColor(colour(name))
        self.painter.fillRect(self.rect(box), brush)

    def frame(self, box, name, width=1.5, dashed=False):
        self.canvas.pen(name, width, dashed)
        self.painter.drawRect(self.rect(box))


# Legend samples, each drawn into a small pixel rectangle

def fill_sample(fill, edge=None):
    def draw(canvas, rect):
        canvas.painter.fillRect(rect, fill)
        if edge:
            canvas.pen(edge, 1.5)
            canvas.painter.drawRect(rect)
    return draw


def hatch_sample(name, style, alpha=0):
    def draw(canvas, rect):
        if alpha:
            canvas.painter.fillRect(rect, colour(name, alpha))
        brush = pya.QBrush(style)
        brush.setColor(colour(name))
        canvas.painter.fillRect(rect, brush)
    return draw


def strap_sample(name):
    def draw(canvas, rect):
        middle = rect.center().y
        canvas.painter.fillRect(pya.QRectF(rect.left, middle - 2, rect.width, 4), colour(name))
    return draw


def legend(canvas, entries, left, top, columns, column_width, size):
    row_height = size * 1.6
    for index, (draw, label) in enumerate(entries):
        x = left + (index % columns) * column_width
        y = top + (index // columns + 1) * row_height
        sample = pya.QRectF(x, y - size * 0.8, 34, size * 0.95)
        canvas.painter.fillRect(sample, pya.QColor("#ffffff"))
        draw(canvas, sample)
        canvas.text(x + 44, y, label, size)
    return top + math.ceil(len(entries) / columns) * row_height


def paragraph(canvas, x, y, text, size, width):
    """Text wrapped at word breaks to width pixels; returns the baseline of the last line."""
    line = ""
    for word in text.split():
        trial = f"{line} {word}".strip()
        if line and canvas.text_width(trial, size) > width:
            canvas.text(x, y, line, size)
            y += size * 1.35
            line = word
        else:
            line = trial
    canvas.text(x, y, line, size)
    return y


def footer(canvas, y, sources):
    """The sources and the generator in the bottom left corner; returns the bottom of the picture."""
    y = paragraph(canvas, 24, y, "Source: " + ", ".join(sources), 22, WIDTH - 48)
    canvas.text(24, y + 30, "Drawn by " + GENERATOR, 22, name="muted")
    return y + 46


# Layout objects

def classify_pad(pad):
    master = pad["master"]
    if pad["class"].startswith("COVER"):
        return "bond pad"
    if pad["class"] == "PAD_SPACER":
        return "pad filler"
    if "Analog" in master:
        return "analog pad"
    if pad["class"] == "PAD_POWER":
        return "io supply pad" if "IOV" in master else "core supply pad"
    return "signal pad"


def adc_parts(outline):
    """The macro that is not an SRAM, with its hard placement blockage and the routing obstructions near it."""
    others = [macro for macro in outline["macros"] if not macro["name"].endswith("u_macro")]
    if len(others) != 1:
        fail(f"expected one macro besides the SRAMs, found {len(others)}")
    adc = others[0]
    keepout = [blockage["box"] for blockage in outline["blockages"]
               if not blockage["soft"] and overlaps(blockage["box"], adc["box"])]
    near = grown(adc["box"], 100.0)
    obstructions = [item for item in outline["obstructions"] if overlaps(item["box"], near)]
    if not keepout or not obstructions:
        fail(f"{adc['name']} has no placement keep-out or no routing obstruction")
    # Measure each band on the north side, which the core never clips
    cell_band = max(box[3] for box in keepout) - adc["box"][3]
    wire_band = max(item["box"][3] for item in obstructions) - adc["box"][3]
    return adc, keepout, obstructions, cell_band, wire_band


def halo_width(outline, keepout):
    """The thickness of the thickest hard blockage strip that is not the ADC's."""
    strips = [blockage["box"] for blockage in outline["blockages"]
              if not blockage["soft"] and blockage["box"] not in keepout]
    return max((min(box[2] - box[0], box[3] - box[1]) for box in strips), default=0.0)


def signal_obstructions(obstructions):
    """Obstructions on the layers that carry signals; the top metals only stop the grid's straps."""
    return [item for item in obstructions if not item["layer"].startswith("TopMetal")]


# Floorplan and power grid

def draw_layout(view, outline, adc, keepout, obstructions, pins=False):
    srams = [macro for macro in outline["macros"] if macro is not adc]
    core = outline["core"]

    view.fill(core, pya.QColor("#ffffff"))
    for blockage in outline["blockages"]:
        if blockage["box"] in keepout:
            continue
        view.hatch(blockage["box"], "soft" if blockage["soft"] else "halo",
                   pya.Qt.FDiagPattern if blockage["soft"] else pya.Qt.BDiagPattern)
    for box in keepout:
        view.fill(box, colour("cell keep-out", 70))
        view.hatch(box, "cell keep-out", pya.Qt.FDiagPattern)
    for item in signal_obstructions(obstructions):
        view.fill(item["box"], pya.QColor("#ffffff"))
        view.fill(item["box"], colour("wire keep-out", 90))
        view.hatch(item["box"], "wire keep-out", pya.Qt.CrossPattern)
    for macro in srams:
        view.fill(macro["box"], colour("sram"))
    view.fill(adc["box"], colour("adc"))
    if pins:
        for _, _, box in adc.get("pins", []):
            view.fill(box, colour("pin"), minimum=3.0)

    # Draw the SRAM grid first, then the top-metal straps over it
    straps = sorted(outline["straps"], key=lambda strap: (strap["layer"].startswith("TopMetal"), strap["layer"]))
    for strap in straps:
        net = strap["net"]
        top = strap["layer"].startswith("TopMetal")
        name = net if top or net not in ("VDD", "VSS") else f"{net} light"
        view.fill(strap["box"], colour(name, 235 if top else 255), minimum=2.0 if top else 1.2)

    for macro in outline["macros"]:
        view.frame(macro["box"], "outline", 2.0)
    view.frame(core, "outline", 2.5)


def draw_pad_ring(view, outline):
    canvas = view.canvas
    for pad in outline["pads"]:
        kind = classify_pad(pad)
        view.fill(pad["box"], colour(kind))
        if kind not in ("bond pad", "pad filler"):
            view.frame(pad["box"], "#606060", 1.0)
    for pad in outline["pads"]:
        if classify_pad(pad) in ("bond pad", "pad filler"):
            continue
        rect = view.rect(pad["box"])
        vertical = rect.height > rect.width
        length = rect.height if vertical else rect.width
        breadth = rect.width if vertical else rect.height
        name = pad_name(pad["name"])
        size = min(17.0, breadth * 0.45)
        while size > 9 and canvas.text_width(name, size) > length * 0.92:
            size -= 1
        centre = rect.center()
        canvas.text(centre.x + (size * 0.35 if vertical else 0.0), centre.y + (0.0 if vertical else size * 0.35),
                    name, size, align="centre", rotate=-90.0 if vertical else 0.0)


def label_macros(view, outline, adc):
    """Name each SRAM inside its outline when the name fits, else beside it towards the core centre."""
    canvas = view.canvas
    core = outline["core"]
    size = 26
    core_x, core_y = view.point((core[0] + core[2]) / 2.0, (core[1] + core[3]) / 2.0)
    for macro in outline["macros"]:
        if macro is adc:
            continue
        name = short_name(macro["name"])
        rect = view.rect(macro["box"])
        centre = rect.center()
        if canvas.text_width(name, size) < rect.width * 0.94:
            canvas.text(centre.x, centre.y + size * 0.35, name, size, align="centre", backing=True)
            continue
        dx, dy = core_x - centre.x, core_y - centre.y
        if abs(dy) * rect.width >= abs(dx) * rect.height:
            y = rect.bottom + size * 1.3 if dy > 0 else rect.top - size * 0.5
            canvas.text(centre.x, y, name, size, align="centre", backing=True)
        else:
            x = rect.right + size * 0.4 if dx > 0 else rect.left - size * 0.4
            canvas.text(x, centre.y + size * 0.35, name, size, align="left" if dx > 0 else "right", backing=True)
    rect = view.rect(adc["box"])
    canvas.text(rect.center().x, rect.center().y - 4, short_name(adc["name"]), 30, bold=True, align="centre")
    canvas.text(rect.center().x, rect.center().y + 30, adc["master"], 24, align="centre")


def draw_adc_corner(canvas, outline, adc, keepout, obstructions, cell_band, wire_band, left, top, size):
    """The north-east corner of the ADC, where its digital pins leave through both bands."""
    corner_x, corner_y = adc["box"][2], adc["box"][3]
    half = 2.5 * cell_band
    window = [corner_x - half, corner_y - half, corner_x + half, corner_y + half]
    view = View(canvas, window, left, top, size)
    view.clip()
    view.fill(window, pya.QColor("#fafafa"))
    draw_layout(view, outline, adc, keepout, obstructions, pins=True)
    view.unclip()
    view.frame(window, "outline", 2.0)

    # Dimension both bands across the east side, below the pin openings
    x0, y = view.point(corner_x, corner_y - 0.75 * half)
    x1, _ = view.point(corner_x + cell_band, corner_y)
    x2, _ = view.point(corner_x + wire_band, corner_y)
    canvas.arrow((x0, y), (x1, y), "cell keep-out", 2.5)
    canvas.text(x1 + 8, y + 8, f"{cell_band:.0f} um", 24, bold=True, backing=True, name="cell keep-out")
    y2 = y + 46
    canvas.arrow((x0, y2), (x2, y2), "wire keep-out", 2.5)
    canvas.text(x1 + 8, y2 + 8, f"{wire_band:.0f} um", 24, bold=True, backing=True, name="wire keep-out")
    pins = [box for _, _, box in adc.get("pins", []) if overlaps(box, window)]
    if pins:
        x, y = view.point((min(box[0] for box in pins) + max(box[2] for box in pins)) / 2.0, corner_y)
        canvas.line((x, y - 4), (x - 30, y - 40), "outline", 2.0)
        canvas.text(x - 30, y - 46, "digital pins", 22, align="right", backing=True)
    canvas.text(left + 12, top + size - 16, short_name(adc["name"]), 26, bold=True)
    canvas.text(left, top - 14, f"A: {short_name(adc['name'])} corner, enlarged", 22, bold=True)
    return window


def draw_floorplan(outline, image):
    die = outline["die"]
    canvas = Canvas(WIDTH, 2400)
    view = View(canvas, die, 20, 80, WIDTH - 40)
    adc, keepout, obstructions, cell_band, wire_band = adc_parts(outline)

    canvas.text(24, 50, f"{outline['design']}: floorplan and power grid", 36, bold=True)
    view.fill(die, pya.QColor("#fafafa"))
    view.frame(die, "#b0b0b0", 1.0)
    draw_pad_ring(view, outline)
    draw_layout(view, outline, adc, keepout, obstructions)
    label_macros(view, outline, adc)

    # Enlarge the ADC corner beside the legend, and mark where it lies
    inset_size = 480
    inset_left = WIDTH - 24 - inset_size
    inset_top = view.bottom + 60
    window = draw_adc_corner(canvas, outline, adc, keepout, obstructions, cell_band, wire_band,
                             inset_left, inset_top, inset_size)
    view.frame(window, "outline", 2.5, dashed=True)
    rect = view.rect(window)
    canvas.text(rect.right + 6, rect.top + 22, "A", 26, bold=True, backing=True)

    entries = [
        (fill_sample(colour("signal pad"), "#606060"), "signal pad"),
        (fill_sample(colour("core supply pad"), "#606060"), "core supply pad (VDD, VSS)"),
        (fill_sample(colour("io supply pad"), "#606060"), "pad-ring supply pad (IOVDD, IOVSS)"),
        (fill_sample(colour("analog pad"), "#606060"), "ADC analog input and supply pad"),
        (fill_sample(colour("bond pad")), "bond pad"),
        (fill_sample(colour("pad filler")), "pad filler and corner"),
        (fill_sample(colour("sram"), "outline"), "SRAM"),
        (hatch_sample("halo", pya.Qt.BDiagPattern), f"SRAM halo, {halo_width(outline, keepout):.0f} um, pin side open"),
        (hatch_sample("soft", pya.Qt.FDiagPattern), "soft placement blockage"),
        (fill_sample(colour("adc"), "outline"), "ADC"),
        (hatch_sample("cell keep-out", pya.Qt.FDiagPattern, 70), f"ADC placement keep-out, {cell_band:.0f} um"),
        (hatch_sample("wire keep-out", pya.Qt.CrossPattern, 90), f"ADC routing keep-out, {wire_band:.0f} um"),
        (strap_sample("VDD"), "VDD ring and straps (TopMetal1, 2)"),
        (strap_sample("VSS"), "VSS ring and straps (TopMetal1, 2)"),
        (strap_sample("VDD light"), "SRAM grid on Metal5 (VDD, VSS)"),
        (strap_sample("AVDD"), "AVDD straps to the ADC"),
        (strap_sample("AVSS"), "AVSS straps to the ADC"),
        (fill_sample(pya.QColor("#ffffff"), "outline"), "core outline (row rails not drawn)"),
    ]
    bottom = legend(canvas, entries, 24, view.bottom + 20, 2, 520, 22)
    bottom = max(bottom, inset_top + inset_size)
    canvas.save(image, [outline["database"]], footer(canvas, bottom + 44, [outline["database"]]))


# Heat maps over the core

HEAT_SIZE = 1240


def heat_frame(outline, title):
    core = outline["core"]
    canvas = Canvas(WIDTH, 1700)
    view = View(canvas, grown(core, 0.01 * (core[2] - core[0])), 20, 80, HEAT_SIZE)
    canvas.text(24, 50, title, 36, bold=True)
    return canvas, view


def colour_bar(canvas, view, anchors, high, ticks, label, overflow=None):
    left = view.right + 40
    top = view.top + 110
    height = 860
    canvas.text(left - 10, view.top + 30, label, 22, bold=True)
    steps = 200
    for step in range(steps):
        canvas.painter.fillRect(pya.QRectF(left, top + step * height / steps, 44, height / steps + 0.6),
                                palette_colour(anchors, 1.0 - (step + 0.5) / steps))
    canvas.pen("outline", 1.5)
    canvas.painter.drawRect(pya.QRectF(left, top, 44, height))
    for tick in ticks:
        y = top + height * (1.0 - tick / high)
        canvas.line((left + 44, y), (left + 54, y))
        canvas.text(left + 60, y + 8, f"{tick:g}%", 22)
    if overflow:
        canvas.painter.fillRect(pya.QRectF(left, top - 56, 44, 30), pya.QColor(overflow))
        canvas.text(left + 60, top - 33, f"over {high:g}%", 22)
    return left, top + height


def mask_macros(view, outline, obstructions=()):
    for item in obstructions:
        view.fill(item["box"], pya.QColor("#ffffff"))
        view.hatch(item["box"], "wire keep-out", pya.Qt.CrossPattern)
    for macro in outline["macros"]:
        view.fill(macro["box"], colour("macro mask"))
        view.frame(macro["box"], "outline", 1.5)
    view.frame(outline["core"], "outline", 2.0)


def draw_density(outline, image):
    density = outline.get("density")
    if not density:
        fail(f"{outline['database']} was dumped without density bins (--bin)")
    canvas, view = heat_frame(outline, f"{outline['design']}: standard-cell density")
    size = density["bin"]
    x0, y0 = density["origin"]
    values = []
    view.clip(outline["core"])
    for row, (cells, rows) in enumerate(zip(density["cell_area"], density["row_area"])):
        for column, (cell_area, row_area) in enumerate(zip(cells, rows)):
            box = [x0 + column * size, y0 + row * size, x0 + (column + 1) * size, y0 + (row + 1) * size]
            if row_area < 0.25 * size * size:
                view.fill(box, pya.QColor("#ffffff"))
                view.hatch(box, "soft", pya.Qt.BDiagPattern)
                continue
            values.append(cell_area / row_area)
            view.fill(box, palette_colour(DENSITY_PALETTE, round(values[-1], 2)))
    view.unclip()
    mask_macros(view, outline)
    if not values:
        fail(f"{outline['database']}: no bin has free rows")

    left, bottom = colour_bar(canvas, view, DENSITY_PALETTE, 100.0, [0, 20, 40, 60, 80, 100],
                              "Cell area / free row area")
    entries = [
        (fill_sample(colour("macro mask"), "outline"), "macro"),
        (hatch_sample("soft", pya.Qt.BDiagPattern), "under 25% free rows"),
    ]
    legend(canvas, entries, left - 10, bottom + 20, 1, 240, 20)

    cell_total = sum(sum(row) for row in density["cell_area"])
    row_total = sum(sum(row) for row in density["row_area"])
    overall = cell_total / row_total if row_total else 0.0
    dense = sum(value > 0.9 for value in values)
    summary = (f"Bins of {size:g} um over the core, without fillers. Free rows are the rows outside the SRAM halos "
               f"and the ADC keep-out. Cells fill {100 * overall:.1f}% of them, the fullest bin "
               f"{100 * max(values):.0f}%, and {dense} of {len(values)} bins are over 90%.")
    y = paragraph(canvas, 24, view.bottom + 46, summary, 24, WIDTH - 48)
    print(f"draw_figures: density {100 * overall:.1f}% overall, fullest bin {100 * max(values):.1f}%")
    canvas.save(image, [outline["database"]], footer(canvas, y + 44, [outline["database"]]))


def read_tiles(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    tiles = []
    with open(path, newline="") as handle:
        for number, row in enumerate(csv.reader(handle)):
            try:
                tiles.append([float(field) for field in row[:5]])
            except ValueError:
                if number == 0:
                    continue
                fail(f"{path}: line {number + 1} is not x0,y0,x1,y1,value")
            if len(row) < 5:
                fail(f"{path}: line {number + 1} is not x0,y0,x1,y1,value")
    if not tiles:
        fail(f"{path}: no tiles")
    return tiles


def draw_congestion(outline, table, image):
    tiles = read_tiles(table)
    canvas, view = heat_frame(outline, f"{outline['design']}: routing congestion after global routing")
    core = outline["core"]
    _, _, obstructions, _, _ = adc_parts(outline)
    obstructions = signal_obstructions(obstructions)
    masked = [macro["box"] for macro in outline["macros"]] + [item["box"] for item in obstructions]
    routed = []
    view.clip(core)
    for x0, y0, x1, y1, value in tiles:
        box = [x0, y0, x1, y1]
        if not overlaps(box, core):
            continue
        fill = pya.QColor(OVERFLOW) if value > 100.0 else palette_colour(CONGESTION_PALETTE, round(value) / 100.0)
        view.fill(box, fill)
        if x0 >= core[0] and y0 >= core[1] and x1 <= core[2] and y1 <= core[3] and \
                not any(overlaps(box, item) for item in masked):
            routed.append(value)
    view.unclip()
    mask_macros(view, outline, obstructions)
    if not routed:
        fail(f"{table}: no tile lies in the core clear of the macros")

    left, bottom = colour_bar(canvas, view, CONGESTION_PALETTE, 100.0, [0, 20, 40, 60, 80, 100],
                              "Usage / capacity", OVERFLOW)
    entries = [
        (fill_sample(colour("macro mask"), "outline"), "macro"),
        (hatch_sample("wire keep-out", pya.Qt.CrossPattern), "ADC routing keep-out"),
    ]
    legend(canvas, entries, left - 10, bottom + 20, 1, 240, 20)

    pitch = sum(tile[2] - tile[0] for tile in tiles) / len(tiles)
    over = sum(value > 100.0 for value in routed)
    busy = sum(value >= 90.0 for value in routed)
    summary = (f"Global routing tiles of about {pitch:.1f} um, as the router reports them. Of the {len(routed)} "
               f"tiles clear of the macros and the ADC keep-out, the busiest is at {max(routed):.0f}%, {busy} are "
               f"at 90% or more and {over} over 100%.")
    y = paragraph(canvas, 24, view.bottom + 46, summary, 24, WIDTH - 48)
    sources = [table, outline["database"]]
    print(f"draw_figures: congestion busiest tile {max(routed):.1f}% of {len(routed)}, {busy} at 90% or more, "
          f"{over} over 100%")
    canvas.save(image, sources, footer(canvas, y + 44, sources))


# Patch region of a metal revision

PATCH_KINDS = [("removed", "removed, base only"), ("kept", "kept, in both"), ("new", "new, patched only")]

# Shade towards white (above 0) or black (below 0), and line style, of each routing layer
LAYER_STYLES = {
    "Metal1": (0.45, pya.Qt.DotLine),
    "Metal2": (0.0, pya.Qt.SolidLine),
    "Metal3": (-0.35, pya.Qt.DashLine),
    "Metal4": (-0.6, pya.Qt.DashDotLine),
}


def shaded(name, amount):
    base = colour(name)
    target = 255 if amount > 0 else 0
    step = abs(amount)
    return pya.QColor(round(base.red + step * (target - base.red)), round(base.green + step * (target - base.green)),
                      round(base.blue + step * (target - base.blue)))


def wire_pen(kind, layer, width):
    amount, style = LAYER_STYLES.get(layer, (-0.6, pya.Qt.DashDotDotLine))
    pen = pya.QPen(shaded(kind, amount))
    pen.setWidthF(width)
    pen.setStyle(style)
    pen.setCapStyle(pya.Qt.FlatCap)
    return pen


def wire_sample(kind, layer):
    def draw(canvas, rect):
        canvas.painter.setPen(wire_pen(kind, layer, 4.0))
        middle = rect.center().y
        canvas.painter.drawLine(pya.QPointF(rect.left, middle), pya.QPointF(rect.right, middle))
    return draw


def via_sample(kind):
    def draw(canvas, rect):
        centre = rect.center()
        canvas.painter.fillRect(pya.QRectF(centre.x - 4, centre.y - 4, 8, 8), shaded(kind, -0.35))
    return draw


def draw_wiring(view, nets, minimum):
    """Segments as centre lines at their width or at least minimum pixels, vias as squares, removed first."""
    painter = view.painter
    via_size = max(0.38 * view.scale, 6.0)
    layers = sorted(LAYER_STYLES) + ["other"]
    for kind, _ in PATCH_KINDS:
        shapes = [shape for net in nets for shape in net["shapes"] if shape["kind"] == kind]
        shapes.sort(key=lambda shape: layers.index(shape["layer"]) if shape["layer"] in layers else len(layers))
        for shape in shapes:
            if shape["via"]:
                continue
            x0, y0, x1, y1 = shape["box"]
            if x1 - x0 >= y1 - y0:
                start, end = (x0, (y0 + y1) / 2.0), (x1, (y0 + y1) / 2.0)
            else:
                start, end = ((x0 + x1) / 2.0, y0), ((x0 + x1) / 2.0, y1)
            painter.setPen(wire_pen(kind, shape["layer"], max(min(x1 - x0, y1 - y0) * view.scale, minimum)))
            painter.drawLine(pya.QPointF(*view.point(*start)), pya.QPointF(*view.point(*end)))
        for shape in shapes:
            if shape["via"]:
                x, y = view.point(shape["box"][0], shape["box"][1])
                painter.fillRect(pya.QRectF(x - via_size / 2.0, y - via_size / 2.0, via_size, via_size),
                                 shaded(kind, -0.35))


def free_spot(taken, candidates, width, height, bounds=None):
    """The first candidate text box, given by its left baseline point, that overlaps no taken box and lies
    within bounds."""
    for x, y in candidates:
        box = [x - 3, y - height, x + width + 3, y + 0.35 * height]
        if bounds and not (bounds[0] <= box[0] and box[2] <= bounds[2] and bounds[1] <= box[1] and box[3] <= bounds[3]):
            continue
        if not any(overlaps(box, other) for other in taken):
            taken.append(box)
            return x, y
    x, y = candidates[0]
    taken.append([x - 3, y - height, x + width + 3, y + 0.35 * height])
    return x, y


def label_used_cells(view, used, taken):
    """Name, master and pin change of each used cell, beside it on the side towards the window centre."""
    canvas = view.canvas
    size = 19
    centre_x = (view.left + view.right) / 2.0
    for cell in used:
        rect = view.rect(cell["box"])
        changes = ([f"{', '.join(cell['moved'])} moved"] if cell["moved"] else []) + \
                  ([f"{', '.join(cell['connected'])} connected"] if cell["connected"] else []) + \
                  ([f"{', '.join(cell['opened'])} left open"] if cell["opened"] else []) + \
                  [f"drives {short_name(net)}" for net in cell["drives"]]
        lines = [short_name(cell["name"]), f"{cell['master'].replace('sg13g2_', '')}, {'; '.join(changes)}"]
        width = max(canvas.text_width(line, size, bold=index == 0) for index, line in enumerate(lines))
        height = size * 1.3 * len(lines)
        right = rect.center().x < centre_x
        x = rect.right + 40 if right else rect.left - 40 - width
        candidates = [(x, rect.center().y + step * size * 1.3) for step in (0, -2, 2, -4, 4, -6, 6, 8, -8)]
        x, y = free_spot(taken, [(x, y - height + size * 1.3 + size * 0.35) for x, y in candidates], width, height)
        anchor = (rect.right if right else rect.left, rect.center().y)
        canvas.line(anchor, (x - 4 if right else x + width + 4, y - height / 2.0 + size * 0.6), "outline", 1.5)

        # Back the block once, since a backing per line would cover the underscores above it
        canvas.painter.fillRect(pya.QRectF(x - 4, y - height - size * 0.1, width + 8, height + size * 0.3),
                                pya.QColor(255, 255, 255, 225))
        for index, line in enumerate(lines):
            canvas.text(x, y - height + size * 1.3 * (index + 1) - size * 0.3, line, size, bold=index == 0)


def label_nets(view, nets, taken, size):
    """Each net's name beside the middle of its longest segment in the view."""
    canvas = view.canvas
    for net in nets:
        segments = [shape for shape in net["shapes"] if not shape["via"] and overlaps(shape["box"], view.window)]
        if not segments:
            continue
        box = max(segments, key=lambda shape: max(shape["box"][2] - shape["box"][0],
                                                  shape["box"][3] - shape["box"][1]))["box"]
        name = short_name(net["name"])
        width = canvas.text_width(name, size)
        x0, y0 = view.point(box[0], box[1])
        x1, y1 = view.point(box[2], box[3])
        if x1 - x0 >= y0 - y1:
            candidates = [(x0 + fraction * (x1 - x0) - width / 2.0, y1 + offset)
                          for fraction in (0.5, 0.3, 0.7, 0.15, 0.85, 0.05, 0.95) for offset in (-6, size + 6)]
        else:
            candidates = [(x + 6 if side else x - width - 6, y1 + fraction * (y0 - y1))
                          for fraction in (0.5, 0.3, 0.7, 0.15, 0.85, 0.05, 0.95) for side in (True, False)
                          for x in (x0,)]
        x, y = free_spot(taken, candidates, width, size, [view.left, view.top, view.right, view.bottom])
        canvas.text(x, y, name, size, backing=True, name="muted")


def scale_bar(view, x, y):
    """A bar of a round length near a fifth of the view's width, from pixel x y."""
    span = (view.window[2] - view.window[0]) / 5.0
    length = max(step for step in (0.5, 1, 2, 5, 10, 20, 50, 100, 200, 500) if step <= span or step == 0.5)
    pixels = length * view.scale
    canvas = view.canvas
    canvas.painter.fillRect(pya.QRectF(x - 8, y - 30, pixels + 16, 44), pya.QColor(255, 255, 255, 225))
    canvas.painter.fillRect(pya.QRectF(x, y, pixels, 5), colour("outline"))
    for end in (x, x + pixels):
        canvas.line((end, y - 6), (end, y + 5), "outline", 2.0)
    canvas.text(x + pixels / 2.0, y - 10, f"{length:g} um", 20, bold=True, align="centre")


def within(net, window):
    return all(window[0] <= shape["box"][0] and shape["box"][2] <= window[2] and
               window[1] <= shape["box"][1] and shape["box"][3] <= window[3] for shape in net["shapes"])


def draw_region(view, patch, used_names, minimum):
    view.clip()
    view.fill(view.window, pya.QColor("#ffffff"))
    for cell in patch["cells"]:
        if cell["name"] in used_names:
            continue
        view.frame(cell["box"], "cell", 1.0)
    for cell in patch["used"]:
        view.fill(cell["box"], colour("used cell"))
    draw_wiring(view, patch["nets"], minimum)
    for cell in patch["used"]:
        view.frame(cell["box"], "outline", 2.0)
    view.unclip()
    view.frame(view.window, "outline", 2.0)


def draw_patch(outline, image):
    patch = outline.get("patch")
    if not patch:
        fail(f"{outline['database']} was dumped without --base and --plan")
    nets = patch["nets"]
    used = patch["used"]
    used_names = {cell["name"] for cell in used}
    canvas = Canvas(WIDTH, 2000)
    canvas.text(24, 50, f"{outline['design']}: patch region, wiring of the touched nets before and after the patch",
                34, bold=True)
    view = View(canvas, patch["window"], 20, 80, 1240)
    draw_region(view, patch, used_names, 3.0)

    # Enlarge the cluster of the spare that the patch uses, and mark where it lies
    spares = [cell for cell in used if cell["name"].startswith("spare_")]
    inset_view = None
    if spares:
        prefix = spares[0]["name"].rsplit("_", 1)[0] + "_"
        cluster = [cell["box"] for cell in patch["cells"] if cell["name"].startswith(prefix)]
        window = grown([min(box[0] for box in cluster), min(box[1] for box in cluster),
                        max(box[2] for box in cluster), max(box[3] for box in cluster)], 4.0)
        inset_view = View(canvas, window, view.right + 40, view.top + 30, WIDTH - 24 - view.right - 40)
        draw_region(inset_view, patch, used_names, 2.5)
        inset_taken = []
        for cell in patch["cells"]:
            inside = window[0] <= cell["box"][0] and cell["box"][2] <= window[2] and \
                window[1] <= cell["box"][1] and cell["box"][3] <= window[3]
            if not cell["name"].startswith(prefix) or not inside:
                continue
            name = cell["name"][len(prefix):]
            rect = inset_view.rect(cell["box"])
            width = canvas.text_width(name, 15)
            vertical = width > rect.width * 0.9
            centre = rect.center()
            if vertical:
                canvas.text(centre.x + 5, centre.y, name, 15, align="centre", rotate=-90.0, name="muted")
                inset_taken.append([centre.x - 10, centre.y - width / 2.0, centre.x + 10, centre.y + width / 2.0])
            else:
                canvas.text(centre.x, rect.bottom - 6, name, 15, align="centre", name="muted")
                inset_taken.append([centre.x - width / 2.0, rect.bottom - 22, centre.x + width / 2.0, rect.bottom - 2])
        label_nets(inset_view, [net for net in nets if within(net, window)], inset_taken, 16)
        scale_bar(inset_view, inset_view.left + 20, inset_view.bottom - 14)
        canvas.text(inset_view.left, inset_view.top - 12, f"A: {prefix.rstrip('_')} spare cluster, enlarged",
                    22, bold=True)
        view.frame(window, "outline", 2.0, dashed=True)
        rect = view.rect(window)
        canvas.text(rect.right + 6, rect.top - 4, "A", 24, bold=True, backing=True)

    # Label the used cells and the nets that leave the cluster
    taken = [[view.rect(cell["box"]).left, view.rect(cell["box"]).top, view.rect(cell["box"]).right,
              view.rect(cell["box"]).bottom] for cell in used]
    label_nets(view, [net for net in nets if not inset_view or not within(net, inset_view.window)], taken, 17)
    label_used_cells(view, used, taken)
    scale_bar(view, view.left + 24, view.bottom - 20)

    # List the kinds by layer beside the main view
    layers = sorted({shape["layer"] for net in nets for shape in net["shapes"] if not shape["via"]})
    entries = []
    for kind, label in PATCH_KINDS:
        for layer in layers:
            if any(shape["kind"] == kind and shape["layer"] == layer for net in nets for shape in net["shapes"]):
                entries.append((wire_sample(kind, layer), f"{label}, {layer}"))
        entries.append((via_sample(kind), f"{label}, via"))
    entries += [(fill_sample(pya.QColor("#ffffff"), "cell"), "standard cell"),
                (fill_sample(colour("used cell"), "outline"), "cell that the patch uses")]
    legend_top = (inset_view.bottom if inset_view else view.top) + 40
    legend_bottom = legend(canvas, entries, view.right + 40, legend_top, 1, 400, 20)

    # Count the shapes of each kind, and the nets of each plan mode
    counts = {kind: [0, 0] for kind, _ in PATCH_KINDS}
    for net in nets:
        for shape in net["shapes"]:
            counts[shape["kind"]][1 if shape["via"] else 0] += 1
    new_layers = sorted({shape["layer"] for net in nets for shape in net["shapes"]
                         if shape["kind"] == "new" and not shape["via"]})
    rerouted = sum(net["mode"] == "reroute" for net in nets)
    summary = (f"The {len(nets)} nets of the patch plan, compared shape by shape between the base and the patched "
               f"database. {rerouted} nets were routed again whole and {len(nets) - rerouted} kept their wiring and "
               f"gained a branch. The patch removed {counts['removed'][0]} segments and {counts['removed'][1]} vias, "
               f"kept {counts['kept'][0]} segments and {counts['kept'][1]} vias, and added {counts['new'][0]} "
               f"segments and {counts['new'][1]} vias on {', '.join(new_layers)}. Segments are drawn as centre lines "
               f"at least 3 px wide. Wire patch rectangles cannot be read through the wire path iterator, so they "
               f"are not drawn. The window is the touched wiring and the used cells with a margin.")
    y = paragraph(canvas, 24, max(view.bottom, legend_bottom) + 46, summary, 24, WIDTH - 48)
    sources = [outline["database"], patch["base"], patch["plan"]]
    print(f"draw_figures: patch removed {counts['removed']}, kept {counts['kept']}, new {counts['new']} "
          f"segments and vias over {len(nets)} nets")
    canvas.save(image, sources, footer(canvas, y + 44, sources))


figure = setting("figure")
outline = load(setting("layout"))
target = setting("image")
print(f"draw_figures: drawing {figure} from {outline['database']}", flush=True)
try:
    if figure == "floorplan":
        draw_floorplan(outline, target)
    elif figure == "density":
        draw_density(outline, target)
    elif figure == "congestion":
        draw_congestion(outline, setting("table"), target)
    elif figure == "patch":
        draw_patch(outline, target)
    else:
        fail(f"unknown figure {figure}")
finally:
    for canvas in canvases:
        canvas.close()
