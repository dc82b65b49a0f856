#!/usr/bin/env python3
# Chip abstract from the final layout
#
#   python3 scripts/chip_lef.py --odb build/pictor8/6_final.odb --macro pictor8 --out build/handoff_views/pictor8/pictor8.lef
import argparse
import json
import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

BOND_MASTER = "bondpad_70x70"
OPENING_LAYER = "Passiv.drawing"

# Orientations of LEF and DEF, as the image of a master point (x, y)
ORIENTATIONS = {"R0": lambda x, y: (x, y), "R90": lambda x, y: (-y, x), "R180": lambda x, y: (-x, -y),
                "R270": lambda x, y: (y, -x), "MY": lambda x, y: (-x, y), "MYR90": lambda x, y: (-y, -x),
                "MX": lambda x, y: (x, -y), "MXR90": lambda x, y: (y, x)}


def log(text):
    print(f"chip_lef: {text}", flush=True)


def fail(text):
    sys.exit(f"chip_lef: FAIL, {text}")


# Database dump, run inside openroad -python

def dump(layout, bond_master, out):
    import odb

    db = odb.read_db(odb.dbDatabase.create(), layout)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    layers = sorted((layer for layer in db.getTech().getLayers() if layer.getType() == "ROUTING"),
                    key=lambda layer: layer.getRoutingLevel())
    result = {"design": block.getName(), "units": block.getDbUnitsPerMicron(),
              "die": [die.xMin(), die.yMin(), die.xMax(), die.yMax()],
              "layers": [layer.getName() for layer in layers], "bonds": []}

    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() != bond_master:
            continue
        box = inst.getBBox()
        entry = {"name": inst.getName(), "box": [box.xMin(), box.yMin(), box.xMax(), box.yMax()],
                 "size": [master.getWidth(), master.getHeight()],
                 "orient": inst.getOrient(), "offset": list(inst.getTransform().getOffset())}
        iterm = inst.findITerm("pad")
        net = iterm.getNet() if iterm else None
        if net is None:
            entry["problem"] = "its pad pin has no net"
            result["bonds"].append(entry)
            continue
        entry["net"] = net.getName()

        # Port whose pin covers the bond pad's centre
        centre = ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
        ports = []
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                for shape in bpin.getBoxes():
                    if shape.xMin() <= centre[0] <= shape.xMax() and shape.yMin() <= centre[1] <= shape.yMax():
                        ports.append(bterm)
        ports = list({bterm.getName(): bterm for bterm in ports}.values())
        if len(ports) != 1:
            entry["problem"] = f"{len(ports)} ports of net {net.getName()} cover it"
            result["bonds"].append(entry)
            continue
        port = ports[0]
        entry["port"] = port.getName()
        entry["direction"] = port.getIoType()

        # Analog when the net, or a net on the far side of its pad cell, reaches an analog pin
        use = port.getSigType()
        if use not in ("POWER", "GROUND"):
            nets = [net]
            for pad_term in net.getITerms():
                if pad_term.getInst().getMaster().getType().startswith("PAD"):
                    nets += [other.getNet() for other in pad_term.getInst().getITerms()
                             if other.getNet() and other.getMTerm().getSigType() == "SIGNAL"]
            analog = any(term.getMTerm().getSigType() == "ANALOG" for each in nets for term in each.getITerms())
            use = "ANALOG" if analog else "SIGNAL"
        entry["use"] = use
        result["bonds"].append(entry)

    Path(out).write_text(json.dumps(result))
    print(f"dumped {len(result['bonds'])} bond pads of {bond_master} to {out}")


def read_layout(odb_path, bond_master, work):
    out = work / "chip_lef.json"
    log(f"reading {odb_path}")
    done = subprocess.run(["openroad", "-python", "-no_splash", "-exit", str(Path(__file__).resolve()),
                           "--dump", str(odb_path), bond_master, str(out)], capture_output=True, text=True, timeout=1800)
    if done.returncode != 0 or not out.exists():
        fail(f"openroad could not read {odb_path}: {(done.stderr or done.stdout)[-600:]}")
    return json.loads(out.read_text())


# Pad opening of the bond pad cell

def opening(gds, cell_name, layer_file, units):
    import klayout.db as db

    source = None
    for properties in ElementTree.parse(layer_file).getroot().iter("properties"):
        if properties.findtext("name") == OPENING_LAYER:
            source = properties.findtext("source")
    if not source:
        fail(f"no layer {OPENING_LAYER} in {layer_file}")
    layer, datatype = (int(value) for value in source.split("@")[0].split("/"))

    layout = db.Layout()
    layout.read(str(gds))
    cell = layout.cell(cell_name)
    if cell is None:
        fail(f"no cell {cell_name} in {gds}")
    index = layout.find_layer(layer, datatype)
    region = db.Region(cell.begin_shapes_rec(index)) if index is not None else db.Region()
    shapes = list(region.merged().each())
    if len(shapes) != 1 or not shapes[0].is_box():
        fail(f"{cell_name} in {gds} has {len(shapes)} shapes on {OPENING_LAYER} ({layer}/{datatype}), not one rectangle")
    box = region.bbox()
    scale = units * layout.dbu
    return [round(value * scale) for value in (box.left, box.bottom, box.right, box.top)]


def place(rect, bond):
    """The master rectangle placed like the bond pad instance."""
    image = ORIENTATIONS[bond["orient"]]
    corners = [image(rect[0], rect[1]), image(rect[2], rect[3])]
    xs = sorted(x + bond["offset"][0] for x, _ in corners)
    ys = sorted(y + bond["offset"][1] for _, y in corners)
    return [xs[0], ys[0], xs[1], ys[1]]


def free_area(die, holes):
    """The die without the holes, as non-overlapping rectangles in horizontal bands."""
    ys = sorted({die[1], die[3]} | {y for hole in holes for y in (hole[1], hole[3])})
    rects = []
    for bottom, top in zip(ys, ys[1:]):
        x = die[0]
        for left, right in sorted((hole[0], hole[2]) for hole in holes if hole[1] <= bottom and hole[3] >= top):
            if left > x:
                rects.append([x, bottom, left, top])
            x = max(x, right)
        if x < die[2]:
            rects.append([x, bottom, die[2], top])

    # Join bands of equal width
    joined = []
    for rect in rects:
        below = next((other for other in joined if other[0] == rect[0] and other[2] == rect[2] and other[3] == rect[1]), None)
        if below:
            below[3] = rect[3]
        else:
            joined.append(rect)
    return joined


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dump", nargs=3, metavar=("ODB", "MASTER", "JSON"), help=argparse.SUPPRESS)
    parser.add_argument("--odb", default="build/pictor/6_final.odb")
    parser.add_argument("--bond-gds", default=None, help="layout of the bond pad cell (platform's by default)")
    parser.add_argument("--layers", default=None, help="KLayout layer properties naming the pad opening layer")
    parser.add_argument("--macro", default="pictor", help="the part's name, which its LEF macro carries")
    parser.add_argument("--out", default="build/handoff_views/pictor/pictor.lef")
    args = parser.parse_args()
    if args.dump:
        dump(*args.dump)
        return 0

    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
    bond_gds = Path(args.bond_gds or platform / "gds" / f"{BOND_MASTER}.gds")
    layer_file = Path(args.layers or platform / "sg13g2.lyp")
    for path in (Path(args.odb), bond_gds, layer_file):
        if not path.is_file():
            fail(f"missing {path}")
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    layout = read_layout(args.odb, BOND_MASTER, out.parent)
    units = layout["units"]
    die = layout["die"]
    if layout["design"] != args.macro:
        fail(f"{args.odb} holds the design {layout['design']}, not {args.macro}")

    # Check the bond pads and their ports
    problems = [f"{bond['name']}: {bond['problem']}" for bond in layout["bonds"] if "problem" in bond]
    if not layout["bonds"]:
        problems.append(f"no instance of {BOND_MASTER}")
    for bond in layout["bonds"]:
        if bond["orient"] not in ORIENTATIONS:
            problems.append(f"{bond['name']}: orientation {bond['orient']}")
        elif place([0, 0] + bond["size"], bond) != bond["box"]:
            problems.append(f"{bond['name']}: its outline does not follow from orientation {bond['orient']}")
    if problems:
        for problem in problems:
            log(problem)
        fail(f"{len(problems)} bond pads cannot be placed in the abstract")

    # Take the pad opening where it is smaller than the metal
    metal = [0, 0] + layout["bonds"][0]["size"]
    window = opening(bond_gds, BOND_MASTER, layer_file, units)
    inside = window[0] > metal[0] and window[1] > metal[1] and window[2] < metal[2] and window[3] < metal[3]
    pin_rect = window if inside else metal
    size = lambda rect: f"{(rect[2] - rect[0]) / units:g} x {(rect[3] - rect[1]) / units:g} um"
    log(f"pad opening of {BOND_MASTER}: {size(window)} inside {size(metal)} of metal, pins take the "
        + ("opening" if inside else "metal"))

    # Group the bond pads by port
    top_layer = layout["layers"][-1]
    pins = {}
    for bond in sorted(layout["bonds"], key=lambda bond: bond["name"]):
        pin = pins.setdefault(bond["port"], {"direction": bond["direction"], "use": bond["use"], "rects": []})
        pin["rects"].append(place(pin_rect, bond))
    holes = [rect for pin in pins.values() for rect in pin["rects"]]
    log(f"{len(layout['bonds'])} bond pads, {len(pins)} pins: "
        + ", ".join(f"{sum(1 for pin in pins.values() if pin['use'] == use)} {use}" for use in ("SIGNAL", "ANALOG", "POWER", "GROUND")))

    # Write the abstract
    microns = lambda rect: " ".join(f"{value / units:.3f}" for value in rect)
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
             f"MACRO {args.macro}", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", f"  FOREIGN {args.macro} 0 0 ;",
             f"  SIZE {(die[2] - die[0]) / units:.3f} BY {(die[3] - die[1]) / units:.3f} ;"]
    for name in sorted(pins):
        pin = pins[name]
        lines += [f"  PIN {name}", f"    DIRECTION {pin['direction']} ;", f"    USE {pin['use']} ;"]
        for rect in pin["rects"]:
            lines += ["    PORT", f"      LAYER {top_layer} ;", f"        RECT {microns(rect)} ;", "    END"]
        lines.append(f"  END {name}")
    lines.append("  OBS")
    for layer in layout["layers"][:-1]:
        lines += [f"    LAYER {layer} ;", f"      RECT {microns(die)} ;"]
    lines.append(f"    LAYER {top_layer} ;")
    obstructions = free_area(die, holes)
    lines += [f"      RECT {microns(rect)} ;" for rect in obstructions]
    lines += ["  END", f"END {args.macro}", "", "END LIBRARY"]
    out.write_text("\n".join(lines) + "\n")
    log(f"wrote {out}: die {size(die)}, {len(obstructions)} obstruction rectangles on {top_layer}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
