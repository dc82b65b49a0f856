#!/usr/bin/env python3
# Floorplan and scan targets

import argparse
import json
import math
import re
import subprocess
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent))
import level as levels  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent

PADS = {
    "north": ["iovdd_n", "vss_n0", "scan_in_0", "scan_in_1", "scan_in_2", "scan_in_3", "vdd_n0", "test_mode", "clk_main",
              "scan_en", "rst_n", "vss_n1", "gsm_strobe", "umts_strobe", "irq", "vdd_n1", "iovss_n"],
    "east": ["iovss_e", "vdd_e0", "hi_clk", "hi_frame", "hi_data_0", "hi_data_1", "hi_data_2", "hi_data_3", "vss_e0", "vdd_e1",
             "ho_clk", "ho_frame", "ho_data_0", "ho_data_1", "ho_data_2", "ho_data_3", "vss_e1", "iovdd_e"],
    "south": ["adc_qp", "adc_qn", "adc_avdd_1", "adc_avss_1", "vdd_s0", "vss_s0", "iovdd_s", "vdd_s1", "vss_s1", "iovss_s",
              "vdd_s2", "vss_s2"],
    "west": ["adc_ip", "adc_in", "adc_avdd_0", "adc_avss_0", "vdd_w0", "vss_w0", "iovdd_w", "vdd_w1", "vss_w1", "iovss_w",
             "vdd_w2", "vss_w2"],
}
ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
ADC_MASTER = "adc_dual10"
HALO = 20.0
PIN_CHANNEL = 60.0
ADC_PLACEMENT_KEEPOUT = 40.0
ADC_ROUTING_KEEPOUT = 20.0
ADC_CORNER_GAP = (20.0, 50.0)
TRACK_X, TRACK_Y = 0.48, 0.42
ROW_HEIGHT = 3.78
SPARE_PREFIX = "spare_"
FLUSH = 2.0
CORRIDOR_MARGIN = 10.0
SCAN_CHAINS = 4
BUFFER_INPUT = {"sg13g2_buf": "A", "sg13g2_inv": "A", "sg13g2_dlygate": "A"}
PHYSICAL = re.compile(r"^sg13g2_(fill|decap)_")

failures = []


def check(condition, text):
    if not condition:
        failures.append(text)
        print(f"  FAIL {text}")
    return condition


def box(values):
    x0, y0, x1, y1 = values
    return db.Box(round(x0 * 1000), round(y0 * 1000), round(x1 * 1000), round(y1 * 1000))


def region(boxes):
    result = db.Region([box(values) for values in boxes])
    result.merge()
    return result


def um2(area):
    return area / 1e6


def grown(values, margin):
    x0, y0, x1, y1 = values
    return [x0 - margin, y0 - margin, x1 + margin, y1 + margin]


def read_settings(paths):
    """Plain values that the flow's Tcl or make files set, by name."""
    settings = {}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            if found := re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", line):
                settings[found.group(1)] = found.group(2).strip("{}").split()
            elif found := re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*(?:#.*)?$", line):
                settings[found.group(1)] = found.group(2).split()
    return settings


def dump(database, folder):
    folder.mkdir(parents=True, exist_ok=True)
    out = folder / (Path(database).stem + ".json")
    print(f"reading {database}")
    done = subprocess.run(["openroad", "-python", "-no_splash", "-exit", str(ROOT / "scripts/floorplan_dump.py"),
                           str(database), str(out)], capture_output=True, text=True, timeout=1800)
    if done.returncode != 0 or not out.exists():
        raise RuntimeError(f"openroad could not read {database}: {(done.stderr or done.stdout)[-600:]}")
    print("  " + done.stdout.strip().splitlines()[-1])
    return json.loads(out.read_text())


def corridor(pin, outline, margin=CORRIDOR_MARGIN):
    """The band's strip in front of an ADC pin, through which only its own net may pass."""
    x0, y0, x1, y1 = pin
    left, bottom, right, top = outline
    depth = ADC_ROUTING_KEEPOUT
    if y1 >= top - 0.01:
        return [x0 - margin, top, x1 + margin, top + depth]
    if x1 >= right - 0.01:
        return [right, y0 - margin, right + depth, y1 + margin]
    if x0 <= left + 0.01:
        return [left - depth, y0 - margin, left, y1 + margin]
    return [x0 - margin, bottom - depth, x1 + margin, bottom]


def row_length(side, members):
    """The shortest side that holds a row of macros: their sizes, two halos between SRAMs,
    a pin channel under each R0 macro of a column, and the ADC's inset and keep-out."""
    horizontal = side in ("north", "south")
    members = sorted(members, key=lambda inst: inst["box"][0] if horizontal else inst["box"][1])
    length = 0.0
    for index, inst in enumerate(members):
        x0, y0, x1, y1 = inst["box"]
        length += (x1 - x0) if horizontal else (y1 - y0)
        if inst["master"] == ADC_MASTER:
            length += ADC_CORNER_GAP[0]
        if index + 1 < len(members):
            upper = members[index + 1]
            if ADC_MASTER in (inst["master"], upper["master"]):
                gap = ADC_PLACEMENT_KEEPOUT + HALO
            elif not horizontal and upper["orient"] == "R0":
                gap = PIN_CHANNEL
            else:
                gap = 2 * HALO
            length += gap
    return length


def nearest_edge(values, core):
    x0, y0, x1, y1 = values
    gaps = {"west": x0 - core[0], "south": y0 - core[1], "east": core[2] - x1, "north": core[3] - y1}
    return min(gaps, key=gaps.get), gaps


def pad_edge(values, die):
    x = (values[0] + values[2]) / 2
    y = (values[1] + values[3]) / 2
    gaps = {"west": x - die[0], "south": y - die[1], "east": die[2] - x, "north": die[3] - y}
    return min(gaps, key=gaps.get)


def check_pads(instances, die):
    print("checking pad order")
    placed = {edge: [] for edge in PADS}
    for inst in instances:
        if inst["name"].startswith("u_pad_") and inst["type"].startswith("PAD"):
            edge = pad_edge(inst["box"], die)
            centre = ((inst["box"][0] + inst["box"][2]) / 2, (inst["box"][1] + inst["box"][3]) / 2)
            key = {"north": centre[0], "south": centre[0], "east": -centre[1], "west": centre[1]}[edge]
            placed[edge].append((key, inst["name"][len("u_pad_"):]))
    for edge, expected in PADS.items():
        found = [name for _, name in sorted(placed[edge])]
        if not check(found == expected, f"{edge} pads differ from the pad list"):
            for index, (have, want) in enumerate(zip(found + ["-"] * len(expected), expected + ["-"] * len(found))):
                if have != want:
                    print(f"    first difference at slot {index}: {have}, expected {want}")
                    break
        else:
            print(f"  {edge}: {len(found)} pads in order")


def number_setting(settings, name):
    try:
        return float(settings[name][0])
    except (KeyError, IndexError, ValueError):
        return None


def check_settings(settings, data):
    print("checking routing layers and keep-out settings")
    for name in ("signal_layers", "clock_layers"):
        layers = settings.get(name)
        if check(layers, f"the flow sets no {name}"):
            outside = [layer for layer in layers if layer not in ROUTING_LAYERS]
            check(not outside, f"{name} {layers} leave Metal1 to TopMetal2")
            print(f"  {name}: {' to '.join(layers)}")
    supply_layers = {layer for _net, layer, _box in data["special_wires"]}
    check({"TopMetal1", "TopMetal2"} <= supply_layers, f"the supply grid does not reach TopMetal2 (it uses {sorted(supply_layers)})")
    if data.get("max_routing_layer"):
        check(data["max_routing_layer"] in ROUTING_LAYERS, f"the database routes up to {data['max_routing_layer']}")
    for name, least in (("halo", HALO), ("adc_cell_keepout", ADC_PLACEMENT_KEEPOUT), ("adc_wire_keepout", ADC_ROUTING_KEEPOUT)):
        value = number_setting(settings, name)
        check(value is not None and value >= least, f"the flow sets {name} to {value}, below {least:.0f} um")


def trace_chains(instances):
    print("checking scan chains")
    by_name = {inst["name"]: inst for inst in instances}
    driver, pin_net = {}, {}
    for inst in instances:
        for pin, net, direction in inst["pins"]:
            pin_net[(inst["name"], pin)] = net
            if net and direction == "OUTPUT":
                driver[net] = (inst["name"], pin)
    scan = [inst["name"] for inst in instances
            if inst["master"].startswith("sg13g2_sdf") and not inst["name"].startswith(SPARE_PREFIX)]
    plain = [inst["name"] for inst in instances if re.match(r"sg13g2_df", inst["master"])]
    print(f"  {len(scan)} scan flops, {len(plain)} other flops")
    if not check(scan, "the database holds no scan flops"):
        return

    def source(net, depth=0):
        """The scan flop or scan input pad that feeds this net through buffers and lockup latches."""
        while net and depth < 64:
            found = driver.get(net)
            if not found:
                return ("port", net)
            name, pin = found
            master = by_name[name]["master"]
            if master.startswith("sg13g2_sdf"):
                return ("flop", name)
            if name.startswith("u_pad_scan_in_"):
                return ("start", int(name.rsplit("_", 1)[1]))
            prefix = next((key for key in BUFFER_INPUT if master.startswith(key)), None)
            if prefix:
                net = pin_net.get((name, BUFFER_INPUT[prefix]))
            elif master.startswith("sg13g2_dll") or master.startswith("sg13g2_dlh"):
                net = pin_net.get((name, "D"))
            else:
                return ("other", name)
            depth += 1
        return ("none", None)

    stitched = [flop for flop in scan if source(pin_net.get((flop, "SCD")))[0] in ("flop", "start")]
    if not stitched:
        print("  not stitched yet: scan flops present")
        return
    successor, starts, broken = {}, {}, []
    for flop in scan:
        kind, value = source(pin_net.get((flop, "SCD")))
        if kind == "flop":
            check(value not in successor, f"scan chain forks after {value}")
            successor[value] = flop
        elif kind == "start":
            check(value not in starts, f"scan_in[{value}] feeds two chains")
            starts[value] = flop
        else:
            broken.append(flop)
    check(not broken, f"{len(broken)} scan flops are not stitched, such as {broken[:3]}")
    lengths, ends = {}, {}
    plain_names = {inst["name"].replace("\\", "").replace("/", "."): inst["name"] for inst in instances}
    for chain in range(SCAN_CHAINS):
        mux = plain_names.get(f"u_core.u_scan_out_mux_{chain}.u_cell")
        check(mux is not None, f"no scan output mux u_core.u_scan_out_mux_{chain}")
        kind, last = source(pin_net.get((mux, "A1")))
        ends[chain] = last if kind == "flop" else None
    seen = set()
    for chain in range(SCAN_CHAINS):
        if not check(chain in starts, f"scan_in[{chain}] starts no chain"):
            continue
        flop, count = starts[chain], 0
        while flop and flop not in seen:
            seen.add(flop)
            count += 1
            last, flop = flop, successor.get(flop)
        lengths[chain] = count
        check(ends[chain] == last, f"chain {chain} ends on {last}, which does not reach scan output mux {chain}")
    check(len(seen) == len(scan), f"{len(scan) - len(seen)} scan flops lie on no chain")
    if lengths:
        longest, shortest = max(lengths.values()), min(lengths.values())
        mean = sum(lengths.values()) / len(lengths)
        print(f"  chain lengths {[lengths[chain] for chain in sorted(lengths)]}")
        check(longest - shortest <= max(2, 0.02 * mean), f"chains differ by {longest - shortest} flops, over 2% of {mean:.0f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", help="database, by default the level's placed one")
    parser.add_argument("--settings", nargs="+", help="flow settings, by default the level's setup and floorplan files")
    parser.add_argument("--target", type=float, default=53.0)
    parser.add_argument("--tolerance", type=float, default=2.0)
    parser.add_argument("--out", help="folder of the database dump, by default under the level's checks")
    parser.add_argument("--before-tree", action="store_true",
                        help="the layout is from before the clock tree, hold repair and ECO, which add cells: "
                             "check only that utilization is at most target + tolerance")
    levels.add_argument(parser)
    arguments = parser.parse_args()
    level = levels.from_arguments(arguments)
    arguments.odb = arguments.odb or str(level.build / "4_place.odb")
    arguments.settings = arguments.settings or [f"flow/{level.name}/setup.tcl", f"flow/{level.name}/floorplan.tcl"]
    arguments.out = arguments.out or str(level.checks / "floorplan")
    level.announce("check_floorplan", database=arguments.odb, settings=" ".join(arguments.settings))

    try:
        data = dump(arguments.odb, Path(arguments.out))
        settings = read_settings(arguments.settings)
    except (RuntimeError, OSError, subprocess.TimeoutExpired) as error:
        print(f"  FAIL {error}")
        print("FLOORPLAN FAIL")
        return 1
    if fault := level.foreign(data.get("top")):
        print(f"  FAIL {arguments.odb} {fault}")
        print("FLOORPLAN FAIL")
        return 1
    die, core = data["die"], data["core"]
    instances = data["instances"]
    macros = [inst for inst in instances if inst["type"] == "BLOCK"]
    adcs = [inst for inst in macros if inst["master"] == ADC_MASTER]
    srams = [inst for inst in macros if inst["master"] != ADC_MASTER]
    cells = [inst for inst in instances if inst["type"].startswith("CORE") and inst["type"] != "CORE_SPACER"
             and inst["type"] != "CORE_WELLTAP" and not PHYSICAL.match(inst["master"])]
    core_region = region([core])
    print(f"  die {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um, core {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um, "
          f"{len(srams)} SRAMs, {len(adcs)} ADC, {len(cells)} cells")
    check(abs((core[2] - core[0]) - (core[3] - core[1])) < ROW_HEIGHT, "the core is not square to within a row")
    if not check(len(adcs) == 1, f"{len(adcs)} ADC instances, not 1"):
        adcs = adcs[:1]

    # Check macros and halos against the core
    print("checking macros and halos")
    blocked = []
    for inst in srams:
        halo = HALO if inst["halo"] is None else max(inst["halo"])
        edge, gaps = nearest_edge(inst["box"], core)
        check(min(gaps.values()) >= -0.001, f"{inst['name']} lies outside the core")
        for side, gap in gaps.items():
            check(gap < FLUSH or gap >= halo - 0.001, f"{inst['name']} halo crosses the core's {side} edge ({gap:.1f} um from it)")
        for other in macros:
            if other is not inst and not (region([grown(inst["box"], halo)]) & region([other["box"]])).is_empty():
                check(False, f"{other['name']} lies in the halo of {inst['name']}")
        blocked.append(grown(inst["box"], halo))
        expected = "MX" if edge == "south" else "R0"
        check(inst["orient"] == expected, f"{inst['name']} on the {edge} edge is {inst['orient']}, not {expected}")
        print(f"  {inst['name']}: {inst['master']} on the {edge} edge, {inst['orient']}")

    # Check the ADC corner, grid and keep-outs
    if adcs:
        adc = adcs[0]
        print("checking the ADC")
        _edge, gaps = nearest_edge(adc["box"], core)
        low, high = ADC_CORNER_GAP
        check(low <= gaps["west"] <= high and low <= gaps["south"] <= high,
              f"ADC is {gaps['west']:.1f} um from the west and {gaps['south']:.1f} um from the south core edge, not {low:.0f} to {high:.0f}")
        check(adc["orient"] == "R0", f"ADC is {adc['orient']}, not R0")
        on_x = abs(adc["box"][0] / TRACK_X - round(adc["box"][0] / TRACK_X)) < 1e-4
        on_y = abs(adc["box"][1] / TRACK_Y - round(adc["box"][1] / TRACK_Y)) < 1e-4
        check(on_x and on_y, f"ADC origin ({adc['box'][0]}, {adc['box'][1]}) puts its pins off the track grid")
        band = region([grown(adc["box"], ADC_PLACEMENT_KEEPOUT)]) & core_region
        blocked.append(grown(adc["box"], ADC_PLACEMENT_KEEPOUT))
        placed = [cell for cell in cells if cell["status"] not in ("NONE", "UNPLACED")]
        if len(placed) < len(cells):
            print(f"  {len(cells) - len(placed)} cells are not placed yet")
        intruders = [cell["name"] for cell in placed if not (region([cell["box"]]) & band).is_empty()]
        check(not intruders, f"{len(intruders)} cells within {ADC_PLACEMENT_KEEPOUT:.0f} um of the ADC, such as {intruders[:3]}")
        hard = region([blockage["box"] for blockage in data["blockages"] if not blockage["soft"]])
        open_band = band - hard - region([adc["box"]])
        check(um2(open_band.area()) < 1.0, f"{um2(open_band.area()):.0f} um2 of the ADC placement band has no hard blockage")

        own_nets = {net for _pin, net, _direction in adc["pins"] if net}
        ring = region([grown(adc["box"], ADC_ROUTING_KEEPOUT)]) - region([adc["box"]])
        corridors = region([corridor(shape[2], adc["box"]) for shape in adc.get("pin_shapes", [])])
        for layer in ROUTING_LAYERS:
            covered = region([item["box"] for item in data["obstructions"] if item["layer"] == layer])
            stray = ring - covered - corridors
            check(um2(stray.area()) < 1.0, f"{layer}: {um2(stray.area()):.0f} um2 of the {ADC_ROUTING_KEEPOUT:.0f} um band has no routing blockage outside the corridors to the ADC's pins")
        grid = [wire for wire in data["special_wires"] if wire[0] not in own_nets]
        inside = [f"{net} on {layer}" for net, layer, values in grid
                  if not (region([values]) & region([grown(adc["box"], ADC_ROUTING_KEEPOUT)])).is_empty()]
        check(not inside, f"{len(inside)} supply shapes of other nets within {ADC_ROUTING_KEEPOUT:.0f} um of the ADC, such as {inside[:3]}")
        print(f"  ADC at ({adc['box'][0]}, {adc['box'][1]}), own nets {sorted(own_nets)}")

    # Compute utilization over the free core
    print("checking utilization")
    taken = region(blocked) & core_region
    free = core_region - taken
    cell_area = sum((cell["box"][2] - cell["box"][0]) * (cell["box"][3] - cell["box"][1]) for cell in cells)
    free_area = um2(free.area())
    utilization = 100.0 * cell_area / free_area if free_area else 0.0
    print(f"  core {um2(core_region.area()):.0f} um2, macros, halos and ADC band {um2(taken.area()):.0f} um2, "
          f"free {free_area:.0f} um2, cells {cell_area:.0f} um2, utilization {utilization:.1f}%")
    if arguments.before_tree:
        print(f"  before the clock tree: at most {arguments.target + arguments.tolerance:g}% "
              f"(the target of {arguments.target:g}% is checked on the final layout)")
        check(utilization <= arguments.target + arguments.tolerance,
              f"utilization {utilization:.1f}% before the clock tree is over {arguments.target + arguments.tolerance:g}%")
    else:
        check(abs(utilization - arguments.target) <= arguments.tolerance,
              f"utilization {utilization:.1f}% is not within {arguments.tolerance}% of {arguments.target}%")

    # Derive the square core at the target from this layout's cell area
    target = arguments.target / 100.0
    blocked_area = um2(taken.area())
    needed_side = math.sqrt(cell_area / target + blocked_area)
    core_side = core[2] - core[0]
    print(f"  square core for {cell_area:.0f} um2 at {arguments.target:g}%: {needed_side:.1f} um, core {core_side:.1f} um")

    # Check that every macro row fits the side
    rows = {}
    for inst in macros:
        edge, gaps = nearest_edge(inst["box"], core)
        sides = {side for side, gap in gaps.items() if gap < FLUSH} or {edge}
        for side in ({"south", "west"} if inst in adcs else sides):
            rows.setdefault(side, []).append(inst)
    for side, members in sorted(rows.items()):
        length = row_length(side, members)
        print(f"  {side} macro row needs {length:.0f} um with its gaps")
        check(length <= core_side, f"the {side} macro row ({length:.0f} um) does not fit the {core_side:.0f} um core")

    # Check settings and chains
    check_settings(settings, data)
    check_pads(instances, die)
    trace_chains(instances)

    print(f"{len(failures)} failures")
    print("FLOORPLAN FAIL" if failures else "FLOORPLAN PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
