#!/usr/bin/env python3
# Chip abstract and timing model against the pad list

import argparse
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES_DIR = ROOT / "tests" / "cases" / "chip_views"
MACRO = "pictor"
PIN_LAYER = "TopMetal2"
CENTRE_TOLERANCE_UM = 0.01
# A pin is the pad opening or the whole 70 um bond pad metal
PIN_SIDE_UM = (60.0, 70.0)
LOWER_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
USE = {"input": ("SIGNAL", {"INPUT"}), "output": ("SIGNAL", {"OUTPUT"}), "analog": ("ANALOG", {"INOUT"}),
       "supply": ("POWER", {"INPUT", "INOUT"}), "ground": ("GROUND", {"INPUT", "INOUT"})}
LIBERTY_DIRECTION = {"input": "input", "output": "output", "analog": "inout"}
CHECK_TYPES = ("setup_", "hold_", "recovery_", "removal_")
EDGE_TYPES = ("rising_edge", "falling_edge")

# Digital ports that the functional model leaves without an arc
NO_ARC = {"test_mode": "held at 0 by case analysis in the functional mode",
          "scan_en": "held at 0 by case analysis in the functional mode"}

# Bad inputs, the macro that each is checked as, and the failure that each must give
CASES = [("good", "pictor.lef", "pictor_slow_1p08V_125C.lib", MACRO, "PASS"),
         ("moved_pin", "moved_pin.lef", "pictor_slow_1p08V_125C.lib", MACRO, "ho_frame has no port at (405.000, 105.000)"),
         ("missing_pin", "missing_pin.lef", "pictor_slow_1p08V_125C.lib", MACRO, "LEF has no pin hi_data[0]"),
         ("missing_arc", "pictor.lef", "missing_arc.lib", MACRO, "hi_data[0] has no arc to or from a clock"),
         ("missing_output_arc", "pictor.lef", "missing_output_arc.lib", MACRO, "ho_frame has no arc to or from a clock"),
         ("missing_file", "pictor.lef", "pictor_fast_1p32V_m40C.lib", MACRO, "missing"),
         ("other_part", "pictor.lef", "pictor_slow_1p08V_125C.lib", "pictor8", "LEF macro is pictor, not pictor8")]

failures = []


def check(condition, text):
    if not condition:
        failures.append(text)
        print(f"  FAIL {text}", flush=True)
    return condition


def numbers(text):
    return [float(value.replace(",", "")) for value in re.findall(r"-?[\d,]*\.?\d+", text)]


def read_pad_list(path):
    """Die size and one row per bond pad, from the list-tables of the pad list."""
    tables, rows = [], None
    for line in path.read_text().splitlines():
        if line.startswith(".. list-table::"):
            rows = []
            tables.append(rows)
        elif rows is None:
            continue
        elif line.startswith("   * - "):
            rows.append([line[7:].strip()])
        elif line.startswith("     - ") and rows:
            rows[-1].append(line[7:].strip())
        elif line.startswith("       ") and rows:
            rows[-1][-1] = (rows[-1][-1] + " " + line.strip()).strip()
        elif line.strip() and not line.startswith("   :"):
            rows = None
    die, pads = None, []
    for table in tables:
        header = table[0] if table else []
        if header[:2] == ["Quantity", "Value"]:
            die = next((numbers(row[1]) for row in table[1:] if row[0] == "Die"), die)
        elif "Port" in header and "Bond pad centre (um)" in header and "Direction" in header:
            for row in table[1:]:
                entry = dict(zip(header, row))
                pads.append({"port": entry["Port"], "centre": numbers(entry["Bond pad centre (um)"]),
                             "direction": entry["Direction"]})
    return die, pads


def read_lef(path):
    macro = {"name": None, "class": None, "size": None, "pins": {}, "obs": {}}
    unparsed = []
    section, pin, layer = None, None, None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words or words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "ORIGIN", "FOREIGN", "SYMMETRY"):
            continue
        try:
            key = words[0]
            if key == "MACRO":
                macro["name"] = words[1]
            elif key == "CLASS":
                macro["class"] = words[1]
            elif key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = macro["pins"].setdefault(words[1], {"name": words[1], "direction": None, "use": None, "ports": []})
                section = "pin"
            elif key in ("DIRECTION", "USE") and section == "pin":
                pin[key.lower()] = words[1]
            elif key == "PORT" and section == "pin":
                pin["ports"].append([])
                section = "port"
            elif key == "OBS":
                section = "obs"
            elif key == "LAYER" and section in ("port", "obs"):
                layer = words[1]
            elif key == "RECT" and section == "port":
                pin["ports"][-1].append((layer, tuple(float(value) for value in words[1:5])))
            elif key == "RECT" and section == "obs":
                macro["obs"].setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
            elif key == "END" and section == "port":
                section = "pin"
            elif key == "END" and section == "pin" and words[1:] == [pin["name"]]:
                section, pin = None, None
            elif key == "END" and section == "obs":
                section = None
            elif key == "END" and section is None and words[1:] in ([macro["name"]], ["LIBRARY"]):
                continue
            else:
                unparsed.append(f"{path}:{number}: {line.strip()}")
        except (IndexError, ValueError):
            unparsed.append(f"{path}:{number}: {line.strip()}")
    return macro, unparsed


def braced(text, opening):
    depth = 0
    for index in range(opening, len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return text[opening + 1:index]
    return None


def read_liberty(path, macro):
    text = re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.S)
    library = re.search(r'\blibrary\s*\(\s*"?([\w.]+)"?\s*\)', text)
    cell = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(macro), text)
    if not library or not cell:
        return None, None, [f"{path} has no library or no cell {macro}"]
    body = braced(text, cell.end() - 1)
    if body is None:
        return library.group(1), None, [f"{path}: the group of cell {macro} does not close"]
    pins, unparsed = {}, []
    for match in re.finditer(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', body):
        group = braced(body, match.end() - 1) or ""
        name = match.group(1)
        direction = re.search(r"\bdirection\s*:\s*(\w+)", group)
        capacitance = re.search(r"(?<![\w])capacitance\s*:\s*([-\d.eE+]+)", group)
        arcs = []
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", group):
            arc = braced(group, timing.end() - 1) or ""
            kind = re.search(r"\btiming_type\s*:\s*(\w+)", arc)
            related = re.search(r'\brelated_pin\s*:\s*"?([^";\s]+)"?', arc)
            if not kind:
                unparsed.append(f"{path}: a timing group of {name} has no timing_type")
                continue
            arcs.append((kind.group(1), related.group(1) if related else None))
        if not direction:
            unparsed.append(f"{path}: pin {name} has no direction")
        pins[name] = {"direction": direction.group(1) if direction else None,
                      "capacitance": float(capacitance.group(1)) if capacitance else None,
                      "clock": re.search(r"\bclock\s*:\s*true", group) is not None, "arcs": arcs}
    return library.group(1), pins, unparsed


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


def check_lef(path, die, pads, macro_name):
    print(f"reading {path}", flush=True)
    macro, unparsed = read_lef(path)
    for line in unparsed:
        check(False, f"unparsed LEF line {line}")
    check(macro["name"] == macro_name, f"LEF macro is {macro['name']}, not {macro_name}")
    check(macro["class"] == "BLOCK", f"LEF class is {macro['class']}, not BLOCK")
    check(macro["size"] is not None and all(abs(a - b) < 1e-3 for a, b in zip(macro["size"], die)),
          f"LEF size {macro['size']} is not the die {die[0]:g} x {die[1]:g} um")
    print(f"  macro {macro['name']}, class {macro['class']}, size {macro['size']}, {len(macro['pins'])} pins", flush=True)

    # Match each bond pad to a port of its pin
    print(f"checking {len(pads)} bond pads against the LEF pins", flush=True)
    used = set()
    for pad in pads:
        name, (x, y) = pad["port"], pad["centre"]
        if not check(name in macro["pins"], f"LEF has no pin {name}"):
            continue
        pin = macro["pins"][name]
        use, directions = USE[pad["direction"]]
        check(pin["use"] == use, f"{name} is USE {pin['use']}, not {use}")
        check(pin["direction"] in directions, f"{name} is DIRECTION {pin['direction']}, not {' or '.join(sorted(directions))}")
        found = None
        for index, port in enumerate(pin["ports"]):
            for layer, rect in port:
                centre = ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)
                if layer == PIN_LAYER and abs(centre[0] - x) <= CENTRE_TOLERANCE_UM and abs(centre[1] - y) <= CENTRE_TOLERANCE_UM:
                    found = (index, rect)
        if not check(found is not None, f"{name} has no port at ({x:.3f}, {y:.3f}) on {PIN_LAYER}"):
            continue
        used.add((name, found[0]))
        sides = (found[1][2] - found[1][0], found[1][3] - found[1][1])
        check(all(PIN_SIDE_UM[0] <= side <= PIN_SIDE_UM[1] for side in sides),
              f"{name} at ({x:.1f}, {y:.1f}) is {sides[0]:g} x {sides[1]:g} um")
    listed = {pad["port"] for pad in pads}
    for name, pin in macro["pins"].items():
        if not check(name in listed, f"LEF pin {name} is not in the pad list"):
            continue
        for index in range(len(pin["ports"])):
            check((name, index) in used, f"port {index + 1} of {name} lies on no bond pad of the pad list")

    # Check the obstructions: whole die below, the die less the pins on top
    print("checking obstructions", flush=True)
    whole = (0.0, 0.0) + tuple(die)
    for layer in LOWER_LAYERS:
        check(any(all(abs(a - b) < 1e-3 for a, b in zip(rect, whole)) for rect in macro["obs"].get(layer, [])),
              f"{layer} obstruction does not cover the die")
    top = macro["obs"].get(PIN_LAYER, [])
    pin_rects = [rect for pin in macro["pins"].values() for port in pin["ports"] for layer, rect in port if layer == PIN_LAYER]
    clashes = [(rect, pin) for rect in top for pin in pin_rects if overlap(rect, pin) > 1e-6]
    check(not clashes, f"{len(clashes)} {PIN_LAYER} obstructions overlap pins, first {clashes[:1]}")
    covered = sum(area(rect) for rect in top) + sum(area(rect) for rect in pin_rects)
    check(top and abs(covered - area(whole)) < 1.0,
          f"{PIN_LAYER} obstructions and pins cover {covered:,.1f} of {area(whole):,.1f} um2")
    print(f"  {PIN_LAYER}: {len(top)} obstruction rectangles beside {len(pin_rects)} pin rectangles", flush=True)


def check_liberty(path, corner, pads, macro):
    print(f"reading {path}", flush=True)
    library, pins, unparsed = read_liberty(path, macro)
    for line in unparsed:
        check(False, f"unparsed Liberty: {line}")
    if pins is None:
        return
    check(library == f"{macro}_{corner}", f"library in {path} is {library}, not {macro}_{corner}")
    clocks = {name for name, pin in pins.items() if pin["clock"]}
    print(f"checking {library}: {len(pins)} pins, clocks {', '.join(sorted(clocks)) or 'none'}", flush=True)
    with_arcs, listed = 0, 0
    for pad in {pad["port"]: pad for pad in pads}.values():
        name, kind = pad["port"], pad["direction"]
        if not check(name in pins, f"{library} has no pin {name}"):
            continue
        pin = pins[name]
        check(pin["capacitance"] is not None, f"{library}: {name} has no capacitance")
        if kind not in LIBERTY_DIRECTION:
            check(not pin["arcs"], f"{library}: supply pin {name} has timing arcs")
            continue
        check(pin["direction"] == LIBERTY_DIRECTION[kind], f"{library}: {name} is {pin['direction']}, not {LIBERTY_DIRECTION[kind]}")
        if kind == "analog":
            check(not pin["arcs"], f"{library}: analog pin {name} has timing arcs")
            continue
        if kind == "input":
            check((pin["capacitance"] or 0.0) > 0.0, f"{library}: input {name} has capacitance {pin['capacitance']}")
        wanted = CHECK_TYPES if kind == "input" else EDGE_TYPES
        arcs = sorted({f"{timing} {related}" for timing, related in pin["arcs"]
                       if related in clocks and related != name and timing.startswith(wanted)})
        if name in clocks:
            tree = sorted({timing for timing, _ in pin["arcs"] if timing.endswith("clock_tree_path")})
            print(f"  {name}: clock, {', '.join(tree) or 'no clock tree arcs'}", flush=True)
            with_arcs += 1
        elif arcs:
            print(f"  {name}: {', '.join(arcs)}", flush=True)
            with_arcs += 1
        elif name in NO_ARC:
            print(f"  {name}: no arc, {NO_ARC[name]}", flush=True)
            listed += 1
        else:
            check(False, f"{library}: {name} has no arc to or from a clock")
    print(f"  {with_arcs} digital ports with arcs or clocks, {listed} listed without", flush=True)


def self_test():
    print(f"running the check on the cases in {CASES_DIR}", flush=True)
    wrong = []
    for name, lef, lib, macro, expected in CASES:
        command = [sys.executable, str(Path(__file__).resolve()), "--macro", macro,
                   "--lef", str(CASES_DIR / lef), "--lib", str(CASES_DIR / lib),
                   "--pad-list", str(CASES_DIR / "pad_list.rst"), "--corners", "slow_1p08V_125C"]
        done = subprocess.run(command, capture_output=True, text=True, timeout=120)
        lines = done.stdout.strip().splitlines()
        verdict = lines[-1] if lines else "no output"
        good = expected == "PASS"
        right = (done.returncode == 0) == good and (expected in done.stdout if not good else verdict == "PASS")
        print(f"case {name}: {verdict} (exit {done.returncode}), {'as expected' if right else 'NOT as expected'}", flush=True)
        for line in lines:
            if "FAIL" in line and not good:
                print(f"  {line.strip()}", flush=True)
        if not right:
            wrong.append(name)
    print(f"FAIL, cases {', '.join(wrong)} did not end as expected" if wrong else "PASS")
    return 1 if wrong else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--macro", default=MACRO, help="the part's LEF macro, Liberty cell and GDS top cell")
    parser.add_argument("--lef", default=None, help="the part's abstract (from its hand-off set by default)")
    parser.add_argument("--lib", nargs="+", default=None, help="one Liberty file per corner")
    parser.add_argument("--pad-list", default=None, help="the part's pad list (from its hand-off set by default)")
    parser.add_argument("--corners", nargs="+", default=None, help="corner names (from the sign-off configuration by default)")
    parser.add_argument("--config", default=None, help="sign-off configuration (signoff/MACRO.toml by default)")
    parser.add_argument("--self-test", action="store_true", help="run the check on the cases and expect each to end as listed")
    args = parser.parse_args()
    if args.self_test:
        return self_test()

    macro = args.macro
    config = ROOT / (args.config or f"signoff/{macro}.toml")
    corners = args.corners or [corner["name"] for corner in tomllib.loads(config.read_text()).get("corner", [])]
    handoff = Path("build/handoff") / macro
    args.lef = args.lef or str(handoff / macro / f"{macro}.lef")
    args.pad_list = args.pad_list or str(handoff / "doc" / "pad_list.rst")
    libs = args.lib or [str(handoff / macro / f"{macro}_{corner}.lib") for corner in corners]
    inputs = [Path(args.lef), Path(args.pad_list)] + [Path(lib) for lib in libs]
    missing = [str(path) for path in inputs if not path.is_file()]
    for path in missing:
        check(False, f"missing {path}")
    if missing or not corners:
        print(f"FAIL, {len(missing)} inputs missing" if missing else "FAIL, no corners")
        return 1

    # Read the pad list
    print(f"reading {args.pad_list}", flush=True)
    die, pads = read_pad_list(Path(args.pad_list))
    check(die is not None and len(die) == 2, f"no die size in {args.pad_list}")
    check(pads and all(len(pad["centre"]) == 2 and pad["direction"] in USE for pad in pads),
          f"the pads of {args.pad_list} are missing or unparsed")
    if failures:
        print(f"FAIL, {len(failures)} problems")
        return 1
    print(f"  die {die[0]:g} x {die[1]:g} um, {len(pads)} bond pads, "
          + ", ".join(f"{sum(1 for pad in pads if pad['direction'] == kind)} {kind}" for kind in USE), flush=True)

    check_lef(Path(args.lef), die, pads, macro)

    # Match each Liberty file to its corner by library name
    names = {}
    for lib in libs:
        found = re.search(r'\blibrary\s*\(\s*"?([\w.]+)"?\s*\)', Path(lib).read_text())
        names[found.group(1) if found else lib] = Path(lib)
    for corner in corners:
        path = names.get(f"{macro}_{corner}")
        if check(path is not None, f"no Liberty file holds library {macro}_{corner}"):
            check_liberty(path, corner, pads, macro)

    print(f"FAIL, {len(failures)} problems" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
