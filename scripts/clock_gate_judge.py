#!/usr/bin/env python3
# Clock gate branch judge

import argparse
import subprocess
import sys
import time
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES_DIR = ROOT / "tests" / "cases" / "clock_gates"
START = time.time()
TOOL = "clock_gate_report"

# Largest offset of a gated branch's mean clock arrival from the ungated registers' mean
OFFSET_LIMIT_PS = 150.0
LIMIT_CORNER = "slow"
DELAY_CORNER = "fast"
CORNERS = ("slow", "fast")
UNGATED = "root"
OUTSIDE = "other"
PIN_KINDS = ("D", "SCD", "RESET_B")

# Each case, its table and the failure that it must give
CASES = [
    ("good", "good.txt", "PASS"),
    ("late_151", "late_151.txt",
     "u_core.u_equalizer_clock_gate.u_cell of clk_main is +151.0 ps from the ungated registers at slow, "
     "over the limit of 150 ps"),
    ("early_151", "early_151.txt",
     "u_core.u_gsm_clock_gate.u_cell of clk_main is -151.0 ps from the ungated registers at slow, "
     "over the limit of 150 ps"),
    ("d_path_delay_cell", "d_path_delay_cell.txt",
     "1 delay cell on a D path between a gated branch and the ungated registers: hold412 (sg13g2_dlygate4sd1_1, "
     "root to u_core.u_umts_clock_gate.u_cell)"),
    ("d_path_hold_buffer", "d_path_hold_buffer.txt",
     "1 delay cell on a D path between a gated branch and the ungated registers: eco_hold_buffer_3 (sg13g2_buf_1, "
     "u_core.u_cpich_clock_gate.u_cell to root)"),
    ("malformed", "malformed.txt", "unparsed line 5"),
    ("empty", "empty.txt", "no branch in the table"),
    ("no_delay_listing", "no_delay_listing.txt", "no count of the fast session's delay cells"),
    ("no_ungated", "no_ungated.txt", "clk_main has gated branches at slow but no ungated registers"),
    ("missing", "absent.txt", "missing"),
]


class TableError(Exception):
    pass


def number(text, kind, line_number):
    try:
        return kind(text)
    except ValueError:
        raise TableError(f"unparsed line {line_number}: {text} is not a number")


def names(text):
    return [] if text == "-" else text.split(",")


# Read the table that clock_gate_report.tcl writes
def read_table(path):
    path = Path(path)
    if not path.is_file():
        raise TableError(f"missing {path}")
    branches = {}
    delays = []
    counts = {}
    for line_number, text in enumerate(path.read_text().splitlines(), 1):
        fields = text.split()
        if not fields or fields[0].startswith("#"):
            continue
        kind = fields[0]
        shape = {"BRANCH": (8, 10), "DELAY": (6,), "CELLS": (3,)}.get(kind)
        if shape is None or len(fields) not in shape or fields[1] not in CORNERS:
            raise TableError(f"unparsed line {line_number}: {text.strip()}")
        corner = fields[1]
        if kind == "BRANCH":
            clock, branch = fields[2], fields[3]
            if branch == OUTSIDE or (branch == UNGATED) != (len(fields) == 8):
                raise TableError(f"unparsed line {line_number}: {text.strip()}")
            key = (corner, clock, branch)
            if key in branches:
                raise TableError(f"line {line_number} repeats {branch} of {clock} at {corner}")
            registers = number(fields[4], int, line_number)
            if registers < 1:
                raise TableError(f"unparsed line {line_number}: {registers} registers")
            values = [number(field, float, line_number) for field in fields[5:8]]
            gate = [number(field, float, line_number) for field in fields[8:]]
            branches[key] = {"registers": registers, "min": values[0], "max": values[1], "mean": values[2],
                             "gate": gate}
        elif kind == "DELAY":
            ends = []
            for end in names(fields[5]):
                branch, _, pin = end.rpartition(":")
                if not branch or not pin:
                    raise TableError(f"unparsed line {line_number}: end {end} is not BRANCH:PIN")
                ends.append((branch, pin))
            delays.append({"corner": corner, "cell": fields[2], "master": fields[3], "starts": names(fields[4]),
                           "ends": ends})
        else:
            if corner in counts:
                raise TableError(f"line {line_number} repeats the delay cell count at {corner}")
            counts[corner] = number(fields[2], int, line_number)
    return branches, delays, counts


def gated(branch):
    return branch not in (UNGATED, OUTSIDE)


# Sort one delay cell by the branches that its paths join and the pins that they end on
def classify(delay):
    crossing = set()
    between_gates = set()
    for start in delay["starts"]:
        for end, pin in delay["ends"]:
            pair = {start, end}
            if UNGATED in pair and any(gated(branch) for branch in pair):
                crossing.add((start, end, pin))
            elif len(pair) == 2 and all(gated(branch) for branch in pair):
                between_gates.add((start, end, pin))
    if crossing:
        where, pairs = "between a gated branch and the ungated registers", crossing
    elif between_gates:
        where, pairs = "between two gated branches", between_gates
    else:
        where, pairs = "within one branch, or at a macro or port", {(None, None, pin) for _, pin in delay["ends"]}
    pins = {pin for _, _, pin in pairs}
    kind = next((pin for pin in PIN_KINDS if pin in pins), "other")
    return where, kind, sorted(pair for pair in crossing if pair[2] == "D")


def judge(path):
    problems = []
    print(f"{TOOL}: table {path}", flush=True)
    try:
        branches, delays, counts = read_table(path)
    except TableError as error:
        return [str(error)]
    if not branches:
        return ["no branch in the table"]

    # Compare each branch with the ungated registers of its clock
    print(f"{TOOL}: limit {OFFSET_LIMIT_PS:.0f} ps on each gated branch's mean clock arrival against the ungated "
          f"registers of its clock at {LIMIT_CORNER}", flush=True)
    print(f"{'clock':<10} {'branch':<60} {'corner':<6} {'sinks':>6} {'min (ns)':>9} {'max (ns)':>9} "
          f"{'mean (ns)':>9} {'gate in':>8} {'gate out':>8} {'offset (ps)':>11} {'limit':>6}  result")
    judged = 0
    for corner, clock, branch in sorted(branches, key=lambda key: (key[1], key[2] != UNGATED, key[2], key[0])):
        entry = branches[(corner, clock, branch)]
        root = branches.get((corner, clock, UNGATED))
        offset = "-"
        result = "-"
        if gated(branch) and root:
            value = round(1000.0 * (entry["mean"] - root["mean"]), 1)
            offset = f"{value:+.1f}"
            if corner == LIMIT_CORNER:
                judged += 1
                result = "pass"
                if abs(value) > OFFSET_LIMIT_PS:
                    result = "FAIL"
                    problems.append(f"branch {branch} of {clock} is {value:+.1f} ps from the ungated registers "
                                    f"at {corner}, over the limit of {OFFSET_LIMIT_PS:.0f} ps")
        gate_in, gate_out = (f"{value:.3f}" for value in entry["gate"]) if entry["gate"] else ("-", "-")
        limit = f"{OFFSET_LIMIT_PS:.0f}" if corner == LIMIT_CORNER and gated(branch) else "-"
        print(f"{clock:<10} {branch:<60} {corner:<6} {entry['registers']:>6} {entry['min']:>9.3f} "
              f"{entry['max']:>9.3f} {entry['mean']:>9.3f} {gate_in:>8} {gate_out:>8} {offset:>11} {limit:>6}  {result}")
    for clock in sorted({clock for corner, clock, branch in branches if corner == LIMIT_CORNER and gated(branch)}):
        if (LIMIT_CORNER, clock, UNGATED) not in branches:
            problems.append(f"{clock} has gated branches at {LIMIT_CORNER} but no ungated registers to compare with")
    if not any(corner == LIMIT_CORNER and gated(branch) for corner, _, branch in branches):
        problems.append(f"no register behind a clock gate was timed at {LIMIT_CORNER}")
    print(f"{TOOL}: {judged} gated branches judged at {LIMIT_CORNER}", flush=True)

    # Count the delay cells by the branches of their paths and the pins that they end on
    if DELAY_CORNER not in counts:
        problems.append(f"no count of the {DELAY_CORNER} session's delay cells, so the delay cells were not listed")
    elif counts[DELAY_CORNER] != sum(delay["corner"] == DELAY_CORNER for delay in delays):
        problems.append(f"the {DELAY_CORNER} session counted {counts[DELAY_CORNER]} delay cells but listed "
                        f"{sum(delay['corner'] == DELAY_CORNER for delay in delays)}")
    tally = Counter()
    on_data = []
    for delay in delays:
        where, kind, data_pairs = classify(delay)
        tally[(where, kind)] += 1
        if data_pairs:
            start, end, _ = data_pairs[0]
            on_data.append(f"{delay['cell']} ({delay['master']}, {start} to {end})")
    print("")
    print(f"Delay cells at {DELAY_CORNER}, by the branches of their paths and the pin kind they end on")
    print(f"{'paths':<52} {'pins':<8} {'cells':>6}")
    for (where, kind), count in sorted(tally.items()):
        print(f"{where:<52} {kind:<8} {count:>6}")
    print(f"{TOOL}: {len(delays)} delay cells, {len(on_data)} on a D path between a gated branch and the "
          f"ungated registers", flush=True)
    for entry in on_data:
        print(f"  {entry}")
    if on_data:
        shown = ", ".join(on_data[:5]) + (f" and {len(on_data) - 5} more" if len(on_data) > 5 else "")
        problems.append(f"{len(on_data)} delay cell{'s' if len(on_data) > 1 else ''} on a D path between a gated "
                        f"branch and the ungated registers: {shown}")
    return problems


def run(path):
    problems = judge(path)
    for problem in problems:
        print(f"{TOOL}: FAIL, {problem}", flush=True)
    if problems:
        print(f"{TOOL}: FAIL ({len(problems)} problem{'s' if len(problems) > 1 else ''})", flush=True)
        return 1
    print(f"{TOOL}: PASS", flush=True)
    return 0


def self_test():
    print(f"clock_gate_judge: judging the cases in {CASES_DIR}", flush=True)
    wrong = []
    for name, table, expected in CASES:
        command = [sys.executable, str(Path(__file__).resolve()), "--table", str(CASES_DIR / table)]
        done = subprocess.run(command, capture_output=True, text=True, timeout=60)
        lines = done.stdout.strip().splitlines()
        failures = [line for line in lines if line.startswith(f"{TOOL}: FAIL, ")]
        if expected == "PASS":
            right = done.returncode == 0 and bool(lines) and lines[-1] == f"{TOOL}: PASS" and not failures
            verdict = lines[-1] if lines else "no output"
        else:
            right = done.returncode == 1 and any(expected in line for line in failures)
            verdict = failures[0] if failures else (lines[-1] if lines else "no output")
        print(f"case {name}: exit {done.returncode}, {verdict.removeprefix(TOOL + ': ')}; "
              f"{'as expected' if right else 'NOT as expected'}", flush=True)
        for line in failures[1:]:
            print(f"  {line.removeprefix(TOOL + ': ')}", flush=True)
        if not right:
            wrong.append(name)
            print(done.stdout + done.stderr, flush=True)
    if wrong:
        print(f"clock_gate_judge: self-test FAIL, {', '.join(wrong)} did not end as expected", flush=True)
        return 1
    print(f"clock_gate_judge: self-test PASS, {len(CASES)} cases ({time.time() - START:.1f} s)", flush=True)
    return 0


def main():
    parser = argparse.ArgumentParser(description="Judge the clock-gate branch table of clock_gate_report.tcl")
    parser.add_argument("--table", help="the table that clock_gate_report.tcl wrote")
    parser.add_argument("--self-test", action="store_true", help="judge the cases of tests/cases/clock_gates")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not args.table:
        parser.error("give --table or --self-test")
    return run(args.table)


if __name__ == "__main__":
    sys.exit(main())
