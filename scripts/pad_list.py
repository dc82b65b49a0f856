#!/usr/bin/env python3
# Pad list with board timing
#
#   python3 scripts/pad_list.py --odb build/pictor8/6_final.odb --gds build/pictor8/6_final.gds \
#     --config signoff/pictor8.toml --out doc/pad_list_pictor8.rst
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# The outputs were moved from the 16 mA to the 30 mA pad for the transition into the board load
OUTPUT_PAD = "sg13g2_IOPadOut30mA"
FORMER_OUTPUT_PAD = "sg13g2_IOPadOut16mA"
# Transition at the pad's c2p pin for the table look-ups (ns)
C2P_TRANSITION = 0.1
ADC_MASTER = "adc_dual10"
SIDES = ("north", "east", "south", "west")
SIDE_ORDER = {"north": "west to east", "east": "north to south", "south": "west to east", "west": "south to north"}


def log(text):
    print(f"pad_list: {text}", flush=True)


# Database dump, run inside openroad -python

def dump(layout, out):
    import odb

    db = odb.read_db(odb.dbDatabase.create(), layout)
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()

    def microns(box):
        return [box.xMin() / units, box.yMin() / units, box.xMax() / units, box.yMax() / units]

    def pins(inst):
        return [[iterm.getMTerm().getName(), iterm.getMTerm().getSigType(), iterm.getIoType(),
                 iterm.getNet().getName() if iterm.getNet() else None] for iterm in inst.getITerms()]

    result = {"design": block.getName(), "die": microns(block.getDieArea()), "core": microns(block.getCoreArea()),
              "pads": [], "bonds": [], "blocks": [], "ports": []}
    for inst in block.getInsts():
        master = inst.getMaster()
        entry = {"name": inst.getName(), "master": master.getName(), "type": master.getType(),
                 "box": microns(inst.getBBox()), "pins": pins(inst)}
        if master.getType().startswith("PAD") and master.getType() != "PAD_SPACER":
            result["pads"].append(entry)
        elif master.getType() == "COVER":
            result["bonds"].append(entry)
        elif master.getType() == "BLOCK":
            result["blocks"].append(entry)
    for bterm in block.getBTerms():
        boxes = [microns(box) for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        result["ports"].append({"name": bterm.getName(), "direction": bterm.getIoType(), "type": bterm.getSigType(),
                                "net": bterm.getNet().getName() if bterm.getNet() else None, "boxes": boxes})
    Path(out).write_text(json.dumps(result))
    print(f"dumped {len(result['pads'])} pads, {len(result['bonds'])} bond pads, {len(result['ports'])} ports to {out}")


def read_layout(odb_path, work):
    work.mkdir(parents=True, exist_ok=True)
    out = work / "pads.json"
    log(f"reading {odb_path}")
    done = subprocess.run(["openroad", "-python", "-no_splash", "-exit", str(Path(__file__).resolve()),
                           "--dump", str(odb_path), str(out)], capture_output=True, text=True, timeout=1800)
    if done.returncode != 0 or not out.exists():
        sys.exit(f"pad_list: FAIL, openroad could not read {odb_path}: {(done.stderr or done.stdout)[-600:]}")
    return json.loads(out.read_text())


# Liberty tables

def cell_body(text, name):
    match = re.search(r'\n\s*cell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(name), text)
    if not match:
        return None
    depth, index = 1, match.end()
    while depth:
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        index += 1
    return text[match.end():index]


def table(body, kind):
    match = re.search(kind + r'\s*\(\s*\w+\s*\)\s*\{\s*index_1\s*\(\s*"([^"]*)"\s*\)\s*;\s*index_2\s*\(\s*"([^"]*)"\s*\)'
                      r'\s*;\s*values\s*\((.*?)\)\s*;', body, re.S)
    if not match:
        raise SystemExit(f"pad_list: FAIL, no {kind} table")
    rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', match.group(3))]
    return [float(value) for value in match.group(1).split(",")], [float(value) for value in match.group(2).split(",")], rows


def bracket(index, value):
    for k in range(len(index) - 1):
        if index[k] <= value <= index[k + 1]:
            return k, (value - index[k]) / (index[k + 1] - index[k])
    raise SystemExit(f"pad_list: FAIL, {value} lies outside the table's index {index}")


def look_up(lookup, transition, load):
    first, second, rows = lookup
    i, u = bracket(first, transition)
    j, v = bracket(second, load)
    return (rows[i][j] * (1 - u) * (1 - v) + rows[i + 1][j] * u * (1 - v)
            + rows[i][j + 1] * (1 - u) * v + rows[i + 1][j + 1] * u * v)


def output_pad(text, cell, load):
    body = cell_body(text, cell)
    if body is None:
        raise SystemExit(f"pad_list: FAIL, no cell {cell} in the pad Liberty")
    pad = body[re.search(r"pin\s*\(\s*pad\s*\)", body).start():]
    figures = {"drive_ma": float(re.search(r"drive_current\s*:\s*([\d.]+)", pad).group(1)),
               "max_capacitance": float(re.search(r"max_capacitance\s*:\s*([\d.]+)", pad).group(1))}
    for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
        lookup = table(pad, kind)
        figures[kind] = look_up(lookup, C2P_TRANSITION, load)
        figures["table_load"] = max(lookup[1])
    return figures


def voltages(text):
    return {name: float(value) for name, value in re.findall(r"voltage_map\s*\(\s*(\w+)\s*,\s*([\d.]+)\s*\)", text)}


def pg_voltage_names(text, cell):
    body = cell_body(text, cell) or ""
    return dict(re.findall(r'pg_pin\s*\(\s*(\w+)\s*\)\s*\{[^}]*?voltage_name\s*:\s*"?(\w+)"?', body))


# Constraints, read by a Tcl interpreter whose SDC commands only record their arguments

SDC_COMMANDS = ["create_clock", "create_generated_clock", "set_input_delay", "set_output_delay", "set_load",
                "set_driving_cell", "set_case_analysis", "set_multicycle_path", "set_max_delay", "set_false_path"]
IGNORED = ["set_clock_uncertainty", "set_timing_derate", "set_disable_timing", "set_propagated_clock"]
VALUED = {"-name", "-period", "-waveform", "-source", "-edges", "-divide_by", "-multiply_by", "-master_clock", "-clock",
          "-lib_cell", "-pin", "-from", "-to", "-through", "-reference_pin"}


def read_sdc(path, ports):
    import tkinter

    tcl = tkinter.Tcl()
    tcl.eval("set ::records {}; set ::clocks {}")
    tcl.eval(f"set ::port_names {{{' '.join('{' + name + '}' for name in ports)}}}")
    tcl.eval(r"""
      proc pattern {text} { return "^[string map {\[ \\\[ \] \\\] . \\. * .* ? .} $text]$" }
      proc get_ports {args} {
        set found {}
        foreach text [lindex $args end] {
          foreach name $::port_names { if {[regexp [pattern $text] $name]} { lappend found port:$name } }
        }
        return $found
      }
      proc get_pins {args} { lmap text [lindex $args end] { string cat pin: $text } }
      proc get_cells {args} { lmap text [lindex $args end] { string cat cell: $text } }
      proc get_clocks {args} { lmap text [lindex $args end] { string cat clock: $text } }
      proc all_clocks {} { lmap name $::clocks { string cat clock: $name } }
    """)
    for command in SDC_COMMANDS:
        tcl.eval(f"proc {command} {{args}} {{ lappend ::records [list {command} {{*}}$args] }}")
    for command in IGNORED:
        tcl.eval(f"proc {command} {{args}} {{}}")
    tcl.eval("rename create_clock record_clock; proc create_clock {args} { lappend ::clocks [lindex $args [expr {[lsearch $args -name] + 1}]]; record_clock {*}$args }")
    tcl.eval("rename create_generated_clock record_generated; proc create_generated_clock {args} { lappend ::clocks [lindex $args [expr {[lsearch $args -name] + 1}]]; record_generated {*}$args }")
    try:
        tcl.eval(f"source {{{path}}}")
    except tkinter.TclError as error:
        sys.exit(f"pad_list: FAIL, cannot read {path}: {error}")

    records = []
    for record in tcl.splitlist(tcl.eval("set ::records")):
        words = list(tcl.splitlist(record))
        options, positional, index = {}, [], 1
        while index < len(words):
            word = words[index]
            if word in VALUED:
                options[word] = words[index + 1]
                index += 2
            elif word.startswith("-") and not re.match(r"^-[\d.]", word):
                options[word] = True
                index += 1
            else:
                positional.append(word)
                index += 1
        records.append((words[0], options, positional))
    return records, tcl


def objects(tcl, text, kind):
    return [item.split(":", 1)[1] for item in tcl.splitlist(text) if item.startswith(kind + ":")]


def clock_of(tcl, text):
    return [item.split(":", 1)[-1] for item in tcl.splitlist(text)][0]


def timing_by_port(path, ports):
    """What the constraints of one mode ask of each port, as text, with the clocks and loads."""
    records, tcl = read_sdc(path, ports)
    clocks, sources, forwarded = {}, {}, set()
    for command, options, positional in records:
        if command == "create_clock":
            clocks[options["-name"]] = float(options["-period"])
            for port in objects(tcl, positional[-1], "port"):
                sources[options["-name"]] = port
        elif command == "create_generated_clock":
            master = options.get("-master_clock")
            source = objects(tcl, options["-source"], "port") or objects(tcl, options["-source"], "pin")
            base = clocks[master] if master else clocks[next(name for name, port in sources.items() if port == source[0])]
            if "-edges" in options:
                edges = [float(edge) for edge in tcl.splitlist(options["-edges"])]
                period = (edges[2] - edges[0]) / 2 * base
            else:
                period = base * float(options.get("-divide_by", 1)) / float(options.get("-multiply_by", 1))
            clocks[options["-name"]] = period
            for port in objects(tcl, positional[-1], "port"):
                sources[options["-name"]] = port
                forwarded.add(options["-name"])
            if not objects(tcl, positional[-1], "port"):
                sources.setdefault(options["-name"], None)

    delays, loads, drivers, held, cycles, asynchronous = {}, {}, {}, {}, {}, set()
    for command, options, positional in records:
        targets = objects(tcl, positional[-1], "port") if positional else []
        if command in ("set_input_delay", "set_output_delay"):
            value = float(positional[0])
            clock = clock_of(tcl, options["-clock"])
            for port in targets:
                entry = delays.setdefault(port, {"clock": clock})
                for side in ("-max", "-min"):
                    if side in options or ("-max" not in options and "-min" not in options):
                        entry[side] = value
        elif command == "set_load":
            loads.update({port: float(positional[0]) for port in targets})
        elif command == "set_driving_cell":
            drivers.update({port: options["-lib_cell"] for port in targets})
        elif command == "set_case_analysis":
            held.update({port: positional[0] for port in targets})
        elif command == "set_multicycle_path" and "-to" in options:
            for port in objects(tcl, options["-to"], "port"):
                cycles.setdefault(port, {})["hold" if "-hold" in options else "setup"] = float(positional[0])
        elif command == "set_max_delay" and "-from" in options:
            asynchronous.update(objects(tcl, options["-from"], "port"))

    texts = {}
    for port in ports:
        clock = next((name for name, source in sources.items() if source == port), None)
        if clock:
            kind = "forwarded clock" if clock in forwarded else "clock"
            texts[port] = f"{kind} {clock}, {number(clocks[clock])} ns ({number(1e3 / clocks[clock])} MHz)"
        elif port in held:
            texts[port] = f"held at {held[port]}"
        elif port in asynchronous:
            texts[port] = "asynchronous, released through the reset synchronizers"
        elif port in delays:
            entry = delays[port]
            reference = f"{sources.get(entry['clock']) or entry['clock']} rising"
            if ports[port] == "INPUT":
                low, high = entry["-min"], entry["-max"]
                if low == high == 0.0:
                    texts[port] = "not used in this mode"
                    continue
            else:
                period = clocks[entry["clock"]]
                setup = cycles.get(port, {}).get("setup", 1.0)
                hold = cycles.get(port, {}).get("hold", 0.0)
                low = (setup - 1 - hold) * period - entry["-min"]
                high = setup * period - entry["-max"]
            if abs(low + high) < 1e-6:
                texts[port] = f"within ±{number(high)} ns of {reference}"
            else:
                texts[port] = f"{number(low)} to {number(high)} ns after {reference}"
    return texts, loads, drivers, clocks


def number(value, digits=4):
    return f"{value:,.{digits}g}"


def seal_ring(gds, die):
    """The seal ring's band, as distances from the die edge, read from the final layout."""
    import klayout.db as db

    log(f"reading {gds}")
    layout = db.Layout()
    layout.read(str(gds))
    top = layout.top_cell()
    for inst in top.each_inst():
        if "sealring" not in inst.cell.name.lower():
            continue
        region = db.Region()
        for index in layout.layer_indexes():
            if layout.get_info(index).datatype == 0:
                region += db.Region(inst.cell.begin_shapes_rec(index)).transformed(inst.cplx_trans)
        region.merge()
        outer, inner = None, None
        for polygon in region.each():
            box = polygon.bbox().to_dtype(layout.dbu)
            edge = min(box.left - die[0], box.bottom - die[1], die[2] - box.right, die[3] - box.top)
            outer = edge if outer is None else min(outer, edge)
            for hole in range(polygon.holes()):
                hole_box = db.Polygon(list(polygon.each_point_hole(hole))).bbox().to_dtype(layout.dbu)
                edge = max(hole_box.left - die[0], hole_box.bottom - die[1], die[2] - hole_box.right, die[3] - hole_box.top)
                inner = edge if inner is None else max(inner, edge)
        if outer is not None and inner is not None:
            return inst.cell.name, outer, inner
    sys.exit(f"pad_list: FAIL, no seal ring in {gds}")


def side_of(box, die):
    x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(gaps, key=gaps.get)


def touching(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def rst_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            text = str(cell) if str(cell) else " "
            lines.append(("   * - " if index == 0 else "     - ") + text.replace("\n", "\n       "))
    return lines + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dump", nargs=2, metavar=("ODB", "JSON"), help=argparse.SUPPRESS)
    parser.add_argument("--odb", default="build/pictor/6_final.odb")
    parser.add_argument("--gds", default="build/pictor/6_final.gds")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--scan-sdc", default="constraints/scan.sdc")
    parser.add_argument("--config", default="signoff/pictor.toml", help="sign-off configuration, for the pad Liberty of each corner")
    parser.add_argument("--work", default="build/pad_list")
    parser.add_argument("--out", default="doc/pad_list.rst")
    args = parser.parse_args()
    if args.dump:
        dump(*args.dump)
        return 0
    import tomllib

    for path in (args.odb, args.gds, args.sdc, args.scan_sdc, args.config):
        if not Path(path).exists():
            sys.exit(f"pad_list: FAIL, missing {path}")
    layout = read_layout(args.odb, Path(args.work))
    die = layout["die"]
    part = layout["design"]

    # Pad Liberty of each corner
    corners = {entry.get("role"): entry for entry in tomllib.loads(Path(args.config).read_text()).get("corner", [])}
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    liberty = {}
    for role in ("slow", "fast", "typical"):
        if role not in corners or not corners[role].get("extra_lib"):
            sys.exit(f"pad_list: FAIL, no pad Liberty for the {role} corner in {args.config}")
        liberty[role] = Path(corners[role]["extra_lib"].replace("$PDK_ROOT", pdk_root)).read_text()

    unit = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)", liberty["slow"])
    if not unit or unit.group(1).lower() != "pf":
        sys.exit("pad_list: FAIL, the pad Liberty does not give loads in pF")

    # Ports and their timing in each mode
    ports = {port["name"]: port["direction"] for port in layout["ports"] if port["type"] not in ("POWER", "GROUND")}
    functional, loads, drivers, clocks = timing_by_port(args.sdc, ports)
    scan, scan_loads, _, _ = timing_by_port(args.scan_sdc, ports)
    log(f"read {args.sdc} and {args.scan_sdc}: {len(clocks)} functional clocks, {len(loads)} loaded outputs")

    # Supply voltages from the typical corner's views of the pads and the ADC
    nominal = {}
    adc_views = {macro["name"]: macro for macro in tomllib.loads(Path(args.config).read_text()).get("macro", [])}
    for inst in layout["pads"] + layout["blocks"]:
        text = liberty["typical"]
        if inst["type"] == "BLOCK":
            view = adc_views.get(inst["master"], {}).get("lib", {}).get(corners["typical"]["name"])
            if not view:
                continue
            text = (ROOT / view).read_text() if not Path(view).is_absolute() else Path(view).read_text()
        names, values = pg_voltage_names(text, inst["master"]), voltages(text)
        for pin, _kind, _direction, net in inst["pins"]:
            if net and pin in names and names[pin] in values:
                nominal.setdefault(net, values[names[pin]])

    # Match each pad to its bond pad and port
    seal_name, seal_outer, seal_inner = seal_ring(args.gds, die)
    pads = []
    for pad in layout["pads"]:
        bonds = [bond for bond in layout["bonds"] if touching(bond["box"], pad["box"])]
        if len(bonds) != 1:
            sys.exit(f"pad_list: FAIL, {pad['name']} touches {len(bonds)} bond pads")
        bond = bonds[0]
        net = bond["pins"][0][3]
        port = next((entry for entry in layout["ports"] if entry["net"] == net
                     and any(touching(box, bond["box"]) for box in entry["boxes"])), None)
        port = port or next((entry for entry in layout["ports"] if entry["net"] == net), None)
        if port is None:
            sys.exit(f"pad_list: FAIL, no port on the bond pad of {pad['name']} (net {net})")
        box = bond["box"]
        pads.append({"pad": pad, "bond": bond, "net": net, "port": port, "side": side_of(box, die),
                     "centre": ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)})
    ordering = {"north": lambda p: p["centre"][0], "east": lambda p: -p["centre"][1],
                "south": lambda p: p["centre"][0], "west": lambda p: p["centre"][1]}
    by_side = {side: sorted((p for p in pads if p["side"] == side), key=ordering[side]) for side in SIDES}
    log(f"{len(pads)} pads: " + ", ".join(f"{len(by_side[side])} {side}" for side in SIDES))

    # Output pad figures at the board load
    load = max(loads.values())
    used_outputs = sorted({p["pad"]["master"] for p in pads if p["pad"]["type"] == "PAD_OUTPUT"})
    candidates = sorted(set(re.findall(r'cell\s*\(\s*"?(sg13g2_IOPadOut\w+?)"?\s*\)', liberty["slow"])),
                        key=lambda cell: float(re.search(r"(\d+)mA", cell).group(1)))
    drive = {cell: {"slow": output_pad(liberty["slow"], cell, load), "fast": output_pad(liberty["fast"], cell, load)}
             for cell in candidates}
    for cell in (OUTPUT_PAD, FORMER_OUTPUT_PAD):
        if cell not in drive:
            sys.exit(f"pad_list: FAIL, no {cell} in the pad Liberty")

    # Describe each pad
    adc_pins = [pin for block in layout["blocks"] if block["master"] == ADC_MASTER for pin in block["pins"] if pin[3]]
    if not adc_pins:
        sys.exit(f"pad_list: FAIL, no {ADC_MASTER} in {args.odb}")
    adc_nets = {pin[3] for pin in adc_pins}
    adc_supplies = {pin[3] for pin in adc_pins if pin[1] in ("POWER", "GROUND")}
    core_nets = {pin[3] for pad in layout["pads"] for pin in pad["pins"] if pin[0] in ("vdd", "vss") and pin[3]}
    rows_by_side = {}
    number_in_ring = 0
    for side in SIDES:
        rows = []
        for entry in by_side[side]:
            number_in_ring += 1
            pad, port, net = entry["pad"], entry["port"], entry["net"]
            rails = {pin[0]: pin[3] for pin in pad["pins"] if pin[1] in ("POWER", "GROUND")}
            signals = {pin[3] for pin in pad["pins"] if pin[1] not in ("POWER", "GROUND") and pin[3]}
            if signals & adc_nets or net in adc_supplies:
                entry["kind"] = "adc"
            elif port["type"] in ("POWER", "GROUND"):
                entry["kind"] = "core" if net in core_nets else "ring"
            else:
                entry["kind"] = "signal"
            if port["type"] in ("POWER", "GROUND"):
                direction = "ground" if port["type"] == "GROUND" else "supply"
                domain = f"{net}, {number(nominal[net])} V" if net in nominal else net
                timing, drive_text = "", ""
            elif entry["kind"] == "adc":
                direction = "analog"
                domain = ", ".join(sorted(adc_supplies)) + " (ADC)"
                timing, drive_text = "No digital timing", ""
            else:
                direction = port["direction"].lower()
                domain = f"{rails.get('iovdd', '?')} at the pad, {rails.get('vdd', '?')} in the core"
                name = port["name"]
                parts = []
                if functional.get(name):
                    parts.append(f"Functional: {functional[name]}")
                if scan.get(name):
                    parts.append(f"Scan: {scan[name]}")
                timing = "\n\n".join(parts)
                if port["direction"] == "OUTPUT":
                    figures = drive[pad["master"]]["slow"] if pad["master"] in drive else None
                    current = f"{number(figures['drive_ma'])} mA" if figures else pad["master"]
                    drive_text = f"{current} into {number(loads.get(name, scan_loads.get(name, 0.0)))} pF"
                else:
                    drive_text = f"driven as {drivers[name]}" if name in drivers else ""
            rows.append([str(number_in_ring), pad["name"], port["name"], pad["master"],
                         f"{entry['centre'][0]:.1f}, {entry['centre'][1]:.1f}", direction, domain, drive_text, timing])
        rows_by_side[side] = rows

    # Supply pads on each side
    supply_nets = sorted({p["net"] for p in pads if p["port"]["type"] in ("POWER", "GROUND")},
                         key=lambda net: (net.startswith("A"), net.startswith("IO"), net))
    supply_rows = [[side] + [str(sum(1 for p in by_side[side] if p["net"] == net)) for net in supply_nets] for side in SIDES]
    counts = {kind: sum(1 for p in pads if p["kind"] == kind) for kind in ("signal", "core", "ring", "adc")}

    # Write the document
    core = layout["core"]
    chosen, former = drive[OUTPUT_PAD], drive[FORMER_OUTPUT_PAD]
    width, height = die[2] - die[0], die[3] - die[1]
    title = f"Pictor-NLM pad list ({part})"
    lines = [f".. Generated by scripts/pad_list.py from {args.odb}, {args.gds}, {args.sdc} and {args.scan_sdc}.",
             f"   Do not edit it by hand: run make pad-list BLOCK={part} after the layout changes.", "",
             title, "=" * len(title), "",
             f"The {part} part of Pictor-NLM is a {number(width, 6)} um by {number(height, 6)} um die with {len(pads)} pads in one ring: "
             f"{counts['signal']} digital signal pads, {counts['core']} core supply pads, {counts['ring']} pad-ring "
             f"supply pads and {counts['adc']} pads of the ADC (its analog inputs and its own supply). Its GDS top cell, LEF "
             f"macro and Liberty cell are named {part}. Coordinates are in um from the die's "
             "south-west corner, and each bond pad is given by its centre.", "",
             "Board timing is given at the pads, in the functional mode and in scan shift, as the constraints "
             "time it (Interface, section Pin timing). Output times hold with the board load given in the table.", ""]
    lines += ["Die and seal ring", "-----------------", ""]
    lines += rst_table(["Quantity", "Value"], [
        ["Die", f"{number(width, 6)} um x {number(height, 6)} um"],
        ["Core", f"({core[0]:.2f}, {core[1]:.2f}) to ({core[2]:.2f}, {core[3]:.2f}) um"],
        ["Seal ring", f"{seal_name}, from {seal_outer:.1f} um to {seal_inner:.1f} um inside the die edge"],
        ["Bond pads", f"{layout['bonds'][0]['master']}, "
                      f"{number(layout['bonds'][0]['box'][2] - layout['bonds'][0]['box'][0])} um square, one outside each pad"],
    ])
    lines += ["Supply pads", "-----------", "",
              "Each side carries supply pads of its own. AVDD and AVSS feed the ADC alone and are never "
              "joined to VDD or VSS.", ""]
    lines += rst_table(["Side"] + [f"{net} ({number(nominal[net])} V)" if net in nominal else net for net in supply_nets],
                       supply_rows)

    lines += ["Output drive", "------------", "",
              f"Every output pad drives a board load of {number(load)} pF. The table gives each output pad of the kit "
              f"at that load, for a {number(C2P_TRANSITION)} ns transition at its core input, from the kit's Liberty.", ""]
    drive_rows = []
    for cell in candidates:
        slow, fast = drive[cell]["slow"], drive[cell]["fast"]
        drive_rows.append([cell, f"{number(slow['drive_ma'])} mA",
                           f"{slow['max_capacitance']:.1f} / {fast['max_capacitance']:.1f}",
                           f"{slow['cell_rise']:.2f} / {slow['cell_fall']:.2f}",
                           f"{slow['rise_transition']:.2f} / {slow['fall_transition']:.2f}",
                           f"{fast['rise_transition']:.2f} / {fast['fall_transition']:.2f}"])
    lines += rst_table(["Cell", "Drive", "Rated max_capacitance, slow / fast (pF)",
                        f"Delay at slow, rise / fall (ns)", "Transition at slow, rise / fall (ns)",
                        "Transition at fast, rise / fall (ns)"], drive_rows)
    lines += [f"The outputs use {OUTPUT_PAD} in place of {FORMER_OUTPUT_PAD}. At {number(load)} pF it gives an output "
              f"transition of {chosen['slow']['rise_transition']:.1f} ns at the slow corner against "
              f"{former['slow']['rise_transition']:.1f} ns (rising), with delays within "
              f"{max(abs(chosen['slow']['cell_rise'] - former['slow']['cell_rise']), abs(chosen['slow']['cell_fall'] - former['slow']['cell_fall'])):.2f} ns "
              f"of the {number(former['slow']['drive_ma'])} mA pad ({chosen['slow']['cell_rise']:.2f} and {chosen['slow']['cell_fall']:.2f} ns rise and fall, against "
              f"{former['slow']['cell_rise']:.2f} and {former['slow']['cell_fall']:.2f} ns). Its rated max_capacitance is "
              f"{chosen['slow']['max_capacitance']:.1f} pF at slow and {chosen['fast']['max_capacitance']:.1f} pF at fast "
              f"({number(former['slow']['drive_ma'])} mA: {former['slow']['max_capacitance']:.1f} and {former['fast']['max_capacitance']:.1f} pF), so the applied "
              f"{number(load)} pF lies above the rating at both corners. It lies inside the delay tables, which reach "
              f"{number(chosen['slow']['table_load'])} pF, and sign-off holds the pads to that range.", ""]
    if used_outputs != [OUTPUT_PAD]:
        lines += [f"Note that the layout this list was written from has {', '.join(used_outputs)} on its outputs, "
                  f"not {OUTPUT_PAD}.", ""]
        log(f"warning: the outputs of {args.odb} are {', '.join(used_outputs)}, not {OUTPUT_PAD}")

    lines += ["Pads", "----", ""]
    for side in SIDES:
        title = f"{side.capitalize()} edge ({SIDE_ORDER[side]}, {len(rows_by_side[side])} pads)"
        lines += [title, "~" * len(title), ""]
        lines += rst_table(["No.", "Pad", "Port", "Cell", "Bond pad centre (um)", "Direction", "Supply domain",
                            "Drive and load", "Board timing"], rows_by_side[side], [4, 12, 9, 13, 10, 7, 12, 10, 23])
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines).rstrip() + "\n")
    log(f"wrote {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
