#!/usr/bin/env python3
# ADC interface check
#
#   python3 scripts/check_adc_interface.py --level pictor8 --threads 4
import argparse
import glob
import json
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import level as levels  # noqa: E402

ADC_INSTANCE = "u_adc"
ADC_MASTER = "adc_dual10"
CAPTURE_REGISTER = "u_core.u_front_end.u_adc_capture.{bus}_captured[{bit}]"
# The flow puts an antenna diode beside each gate that the ADC drives; it carries no logic
DIODES = {"sg13g2_antennanp"}

# Data changes between these times after the conv_clk rising edge (Specification, ADC interface)
CHANGE_FROM_NS = 4.0
VALID_FROM_NS = 18.0

STA_SCRIPT = """\
suppress_message STA 1212
foreach lib {{{libs}}} {{ read_liberty $lib }}
read_db {odb}
read_spef {spef}
set ::clock_tree_built 1
read_sdc {sdc}
report_parasitic_annotation -report_unannotated
foreach name {{{pins}}} {{
  set pin [get_pins $name]
  foreach side {{max min}} {{
    foreach end [find_timing_paths -from $pin -path_delay $side -group_path_count 100 -endpoint_path_count 1] {{
      puts "figure\\t$side\\t$name\\t[get_full_name [$end pin]]\\t[get_property $end slack]"
    }}
  }}
}}
puts "figures done"
"""


def log(text):
    print(f"check_adc_interface: {text}", flush=True)


def unescape(name):
    return name.strip().lstrip("\\").replace("\\", "")


def liberty_outputs(path):
    """Output buses of the ADC view with their width and the delay of their conv_clk arc."""
    text = Path(path).read_text()
    widths = {}
    for match in re.finditer(r"type\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", text, re.S):
        width = re.search(r"bit_width\s*:\s*(\d+)", match.group(2))
        if width:
            widths[match.group(1)] = int(width.group(1))
    buses = {}
    for match in re.finditer(r"\n\s*bus\s*\(\s*(\w+)\s*\)\s*\{", text):
        body = text[match.end():]
        body = body[:re.search(r"\n\s*(bus|pin)\s*\(", body).start()] if re.search(r"\n\s*(bus|pin)\s*\(", body) else body
        if not re.search(r"direction\s*:\s*output", body):
            continue
        kind = re.search(r"bus_type\s*:\s*(\w+)", body)
        delays = [float(value) for value in re.findall(r"cell_(?:rise|fall)\s*\(\s*\w+\s*\)\s*\{\s*values\s*\(\s*\"([\d.]+)\"", body)]
        if not kind or kind.group(1) not in widths or not delays:
            raise SystemExit(f"check_adc_interface: FAIL, cannot read bus {match.group(1)} of {path}")
        buses[match.group(1)] = (widths[kind.group(1)], delays)
    if not buses:
        raise SystemExit(f"check_adc_interface: FAIL, no output bus in {path}")
    return buses


def read_instances(path):
    """Each instance as (master, name, {pin: [nets]}) and the top-level port and assign names."""
    text = Path(path).read_text()
    instances = []
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|\\\S+\s|[^(){}]*?)\s*\)", re.S)
    for match in statement.finditer(text):
        master = match.group(1)
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {}
        for pin in connection.finditer(match.group(3)):
            value = pin.group(2).strip()
            if value.startswith("{"):
                pins[pin.group(1)] = [unescape(part) for part in value[1:-1].split(",")]
            elif value:
                pins[pin.group(1)] = [unescape(value)]
        instances.append((master, unescape(match.group(2)), pins))
    ports = set()
    for match in re.finditer(r"^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+\s|\w+)\s*;", text, re.M):
        name = unescape(match.group(3))
        if match.group(1) is None:
            ports.add(name)
        else:
            high, low = int(match.group(1)), int(match.group(2))
            ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
    assigns = set()
    for match in re.finditer(r"^\s*assign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]]+)\s*;", text, re.M):
        assigns.update({unescape(match.group(1)), unescape(match.group(2))})
    return instances, ports, assigns


def check_netlist(path, buses):
    """Faults on the ADC data nets between each pin and its capture register."""
    log(f"reading {path}")
    instances, ports, assigns = read_instances(path)
    adcs = [entry for entry in instances if entry[0] == ADC_MASTER]
    if len(adcs) != 1 or adcs[0][1] != ADC_INSTANCE:
        raise SystemExit(f"check_adc_interface: FAIL, expected one {ADC_MASTER} named {ADC_INSTANCE}, "
                         f"found {[name for _, name, _ in adcs]}")
    _, _, adc_pins = adcs[0]

    # Name each ADC data pin's net
    nets = {}
    for bus, (width, _delays) in buses.items():
        connected = adc_pins.get(bus)
        if connected is None:
            raise SystemExit(f"check_adc_interface: FAIL, {ADC_INSTANCE}/{bus} is not connected")
        if len(connected) == 1 and width > 1:
            connected = [f"{connected[0]}[{bit}]" for bit in reversed(range(width))]
        if len(connected) != width:
            raise SystemExit(f"check_adc_interface: FAIL, {ADC_INSTANCE}/{bus} has {len(connected)} nets for {width} bits")
        for index, net in enumerate(connected):
            nets[net] = (bus, width - 1 - index)

    # Find every other connection of those nets
    loads = {net: [] for net in nets}
    for master, name, pins in instances:
        if name == ADC_INSTANCE:
            continue
        for pin, connected in pins.items():
            for net in connected:
                if net in loads:
                    loads[net].append((master, name, pin, set(pins)))

    faults, captured, diodes = [], 0, 0
    for net, (bus, bit) in sorted(nets.items(), key=lambda item: item[1]):
        where = f"{ADC_INSTANCE}/{bus}[{bit}] (net {net})"
        expected = CAPTURE_REGISTER.format(bus=bus, bit=bit)
        registers = []
        for master, name, pin, pin_names in loads[net]:
            if master in DIODES:
                diodes += 1
            elif pin == "D" and "CLK" in pin_names and name.startswith(expected):
                registers.append(name)
            else:
                faults.append(f"{where} reaches {name}/{pin} ({master})")
        if net in ports:
            faults.append(f"{where} is also a port")
        if net in assigns:
            faults.append(f"{where} is renamed by an assign")
        if len(registers) != 1:
            faults.append(f"{where} reaches {len(registers)} D pins of {expected}")
        else:
            captured += 1
    log(f"{len(nets)} ADC data nets, {captured} end on their capture register's D pin, "
        f"{diodes} antenna diodes beside them, {len(faults)} faults")
    return faults


def signoff_figures(path, pins):
    """Setup and hold slack of each ADC pin to its capture register in sign-off's timing facts."""
    figures = {}
    if not path.exists():
        return figures
    with open(path) as facts:
        for line in facts:
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 7:
                continue
            side, check, slack, end, start = fields[1], fields[2], fields[4], fields[5], fields[6]
            if start in pins and (side, check) in (("max", "setup"), ("min", "hold")) and end.endswith("/D"):
                figures[(start, "setup" if side == "max" else "hold")] = (float(slack), end)
    return figures


def corner_libraries(config, corner, views):
    """The Liberty files of one corner: standard cells, the corner's extras, the SRAMs and the ADC."""
    settings = tomllib.loads(Path(config).read_text())
    design = json.loads(Path(settings.get("design", "design.json")).read_text())
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    expand = lambda text: text.replace("$PDK_ROOT", pdk_root).replace("$FLOW_HOME", flow_home)
    platform = design.get("platform", "ihp-sg13g2")
    libraries = [f"{flow_home}/platforms/{platform}/lib/sg13g2_stdcell_{corner}.lib"]
    for entry in settings.get("corner", []):
        if entry["name"] == corner and entry.get("extra_lib"):
            libraries.append(expand(entry["extra_lib"]))
    process_voltage = "_".join(corner.split("_")[:2])
    for macro in settings.get("macro", []):
        if macro.get("lib"):
            libraries.append(expand(macro["lib"][corner]) if corner in macro["lib"] else None)
        else:
            found = glob.glob(f"{pdk_root}/{platform}/libs.ref/sg13g2_sram/lib/{macro['name']}_{process_voltage}_*.lib")
            libraries.append(found[0] if len(found) == 1 else None)
    if None in libraries or not all(Path(path).exists() for path in libraries):
        raise SystemExit(f"check_adc_interface: FAIL, Liberty files of {corner} missing: {libraries}")
    return libraries


def own_figures(args, corner, pins):
    """Setup and hold slack of each ADC pin from an OpenSTA run with this corner alone."""
    folder = Path(args.out) / corner
    folder.mkdir(parents=True, exist_ok=True)
    spef = Path(args.parasitics) / f"{corner}.spef"
    if not spef.exists():
        raise SystemExit(f"check_adc_interface: FAIL, no parasitics {spef}")
    script = folder / "adc_interface.tcl"
    script.write_text(STA_SCRIPT.format(libs=" ".join(corner_libraries(args.config, corner, args.views)),
                                        odb=os.path.abspath(args.odb), spef=spef.resolve(),
                                        sdc=os.path.abspath(args.sdc), pins=" ".join("{" + pin + "}" for pin in pins)))
    log(f"{corner}: running OpenSTA with {spef} ({script})")
    with open(folder / "adc_interface.log", "w") as output:
        done = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", str(args.threads), "-exit", str(script)],
                              stdout=output, stderr=subprocess.STDOUT, timeout=3600)
    text = (folder / "adc_interface.log").read_text()
    if done.returncode != 0 or "figures done" not in text:
        raise SystemExit(f"check_adc_interface: FAIL, OpenSTA at {corner} stopped, see {folder / 'adc_interface.log'}")
    unannotated, listing = [], False
    for line in text.splitlines():
        if line.startswith("Found") and "unannotated drivers" in line:
            listing = "partially" not in line
        elif listing and line.startswith(" "):
            unannotated.append(line.strip())
    adc_drivers = [name for name in unannotated if name.startswith(ADC_INSTANCE + "/")]
    log(f"{corner}: {len(unannotated)} drivers without parasitics, {len(adc_drivers)} of them ADC pins")
    if adc_drivers:
        raise SystemExit(f"check_adc_interface: FAIL, {spef} has no parasitics for {', '.join(adc_drivers)}")
    figures = {}
    for line in text.splitlines():
        fields = line.split("\t")
        if fields[0] == "figure" and fields[3].endswith("/D"):
            key = (fields[2], "setup" if fields[1] == "max" else "hold")
            if key not in figures or float(fields[4]) < figures[key][0]:
                figures[key] = (float(fields[4]), fields[3])
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="final netlist, by default the level's")
    parser.add_argument("--timing", help="sign-off's timing folder, by default the level's")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--views", default="views/adc_dual10")
    parser.add_argument("--config", help="sign-off configuration, for the corners' Liberty, by default the level's")
    parser.add_argument("--odb", help="final database, for the own OpenSTA runs, by default the level's")
    parser.add_argument("--parasitics", help="sign-off's SPEF of each corner, by default the level's")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--out", help="folder of the own OpenSTA runs, by default under the level's checks")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--own-sta", action="store_true", help="run OpenSTA at every corner, also where sign-off lists each figure")
    levels.add_argument(parser)
    args = parser.parse_args()
    level = levels.from_arguments(args)
    args.netlist = args.netlist or str(level.build / "6_final.v")
    args.odb = args.odb or str(level.build / "6_final.odb")
    args.timing = args.timing or str(level.signoff / "timing")
    args.parasitics = args.parasitics or str(level.signoff / "parasitics")
    args.config = args.config or str(level.config)
    args.out = args.out or str(level.checks / "adc_interface")
    level.announce("check_adc_interface", netlist=args.netlist, database=args.odb, timing=args.timing,
                   parasitics=args.parasitics, configuration=args.config)

    # Hold every input to the level
    configured = tomllib.loads(Path(args.config).read_text()).get("design", "design.json")
    if levels.relative(configured) != levels.relative(level.design_file):
        log(f"FAIL, {args.config} names the design file {configured}, not {levels.relative(level.design_file)}")
        return 1
    if Path(args.netlist).exists() and (fault := level.netlist_fault(args.netlist)):
        log(f"FAIL, {fault}")
        return 1

    # Read the corners that sign-off timed and the ADC view of each
    mode_folder = Path(args.timing) / args.mode
    corners = sorted(path.name for path in mode_folder.iterdir() if path.is_dir()) if mode_folder.is_dir() else []
    if not corners:
        log(f"FAIL, no corners under {mode_folder}")
        return 1
    arcs, buses = {}, None
    for corner in corners:
        view = Path(args.views) / f"{ADC_MASTER}_{corner}.lib"
        if not view.exists():
            log(f"FAIL, no ADC view {view} for the corner {corner}")
            return 1
        buses = liberty_outputs(view)
        delays = {delay for _width, values in buses.values() for delay in values}
        if len(delays) != 1 or delays.pop() not in (CHANGE_FROM_NS, VALID_FROM_NS):
            log(f"FAIL, {view} carries conv_clk to data delays {sorted(delays)}, not one end of the "
                f"{CHANGE_FROM_NS:g} to {VALID_FROM_NS:g} ns window")
            return 1
        arcs[corner] = next(iter(buses.values()))[1][0]
        log(f"{corner}: conv_clk to data {arcs[corner]:g} ns in {view}")
    judged = {corner: "setup" if arcs[corner] == VALID_FROM_NS else "hold" for corner in corners}
    if set(judged.values()) != {"setup", "hold"}:
        log(f"FAIL, the corners {corners} do not carry both ends of the window")
        return 1

    # Check the nets between the ADC and its capture registers
    faults = check_netlist(args.netlist, buses)
    pins = [f"{ADC_INSTANCE}/{bus}[{bit}]" for bus, (width, _) in buses.items() for bit in range(width)]

    # Take each corner's figures from sign-off, or from an own run where sign-off lists the pin's path
    # only for some checks
    table = {}
    for corner in corners:
        listed = signoff_figures(mode_folder / corner / "sta.tsv", set(pins))
        complete = len(listed) == 2 * len(pins)
        log(f"{corner}: sign-off lists {len(listed)} of {2 * len(pins)} ADC pin figures")
        if complete and not args.own_sta:
            table[corner] = (listed, "sign-off's sta.tsv")
            continue
        figures = own_figures(args, corner, pins)
        shared = [key for key in listed if key in figures]
        if shared:
            difference = max(abs(listed[key][0] - figures[key][0]) for key in shared)
            log(f"{corner}: own run against sign-off on {len(shared)} shared figures, largest difference {difference:.4f} ns")
        table[corner] = (figures, "an own OpenSTA run with this corner alone")

    # Report and judge
    missing = []
    worst = {}
    print(f"  {'pin':<16}" + " ".join(f"{corner.split('_')[0] + ' ' + check:>11}"
                                       for corner in corners for check in ("setup", "hold")))
    for pin in pins:
        cells = []
        for corner in corners:
            figures, _source = table[corner]
            for check in ("setup", "hold"):
                entry = figures.get((pin, check))
                if entry is None:
                    missing.append(f"{pin} {check} at {corner}")
                    cells.append(f"{'-':>10} ")
                    continue
                slack, end = entry
                bus, bit = re.match(r".*/(\w+)\[(\d+)\]$", pin).groups()
                if not end.startswith(CAPTURE_REGISTER.format(bus=bus, bit=bit)):
                    faults.append(f"{pin} {check} at {corner} ends on {end}, not on its capture register")
                mark = "*" if judged[corner] == check else " "
                cells.append(f"{slack:10.3f}{mark}")
                if judged[corner] == check and (check not in worst or slack < worst[check][0]):
                    worst[check] = (slack, pin, corner)
        print(f"  {pin:<16}" + " ".join(cells))
    print("  * judged: setup where the view carries the late end of the window, hold where it carries the early end")
    for corner in corners:
        log(f"{corner}: figures from {table[corner][1]}, {judged[corner]} judged")

    for check in ("setup", "hold"):
        if check in worst:
            slack, pin, corner = worst[check]
            verdict = "met" if slack >= 0 else "VIOLATED"
            log(f"worst {check} slack {slack:.3f} ns ({pin}, {corner}): {verdict}")
            if slack < 0:
                faults.append(f"{check} slack {slack:.3f} ns at {pin}, {corner}")

    for fault in faults[:25]:
        print(f"  {fault}")
    if len(faults) > 25:
        print(f"  and {len(faults) - 25} more")
    if missing:
        log(f"FAIL, {len(missing)} figures not found: {', '.join(missing[:6])}")
        return 1
    if faults:
        log(f"FAIL, {len(faults)} faults")
        return 1
    log("PASS")
    return 0


sys.exit(main())
