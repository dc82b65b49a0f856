#!/usr/bin/env python3
"""Run the gsm_decoder unit testbench against the reference model."""

import argparse
import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gsm_decoder as model  # noqa: E402

SRAM_DIR = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
UNITS = ["gsm_decoder_multiplier", "sch_correlator", "branch_metric", "acs_array", "traceback",
         "sch_decoder", "gsm_decoder"]
CYCLES_PER_STEP = 16


def sources(rtl_dir):
    files = [os.path.join(rtl_dir, unit + ".sv") for unit in UNITS]
    files += [os.path.join(ROOT, "rtl", "sram_512x32.sv"), os.path.join(ROOT, "rtl", "sram_256x16.sv")]
    files += [os.path.join(SRAM_DIR, name) for name in
              ("RM_IHPSG13_1P_512x32_c2_bm_bist.v", "RM_IHPSG13_1P_256x16_c2_bm_bist.v",
               "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    files.append(os.path.join(ROOT, "tests", "units", "gsm_decoder_tb.sv"))
    return files


def build(simulator, rtl_dir, build_dir):
    print(f"building with {simulator} from {os.path.relpath(rtl_dir, ROOT)}", flush=True)
    if simulator == "verilator":
        command = ["verilator", "--binary", "--timing", "--assert", "-j", "1", "-O2", "-DFUNCTIONAL",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "gsm_decoder_tb",
                   "--Mdir", os.path.join(build_dir, "obj"), "-o", "gsm_decoder_tb"] + sources(rtl_dir)
        executable = [os.path.join(build_dir, "obj", "gsm_decoder_tb")]
    else:
        output = os.path.join(build_dir, "gsm_decoder_tb.vvp")
        command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "gsm_decoder_tb", "-o", output] + sources(rtl_dir)
        executable = ["vvp", "-n", output]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-4000:], result.stderr[-4000:])
        raise SystemExit("build failed")
    return executable


def empty_record():
    return {"taps": [], "energies": [], "metrics": {0: [], 1: []}, "steps": {0: [], 1: []},
            "decisions": {0: [], 1: []}, "symbols": {0: {}, 1: {}}}


def parse_line(fields, record):
    kind = fields[0]
    values = [int(value) for value in fields[1:]]
    if kind == "tap":
        record["taps"].append((values[1], values[2]))
    elif kind == "energy":
        record["energies"].append(values[0])
    elif kind == "metric":
        record["metrics"][values[0]].append(tuple(values[1:4]))
    elif kind == "shift":
        record["sample_shift"] = values[0]
    elif kind == "metric_shift":
        record["metric_shift"] = values[0]
    elif kind == "step":
        record["steps"][values[0]].append(values[1])
    elif kind == "decisions":
        record["decisions"][values[0]].append(values[1])
    elif kind == "symbol":
        record["symbols"][values[0]][values[1]] = values[2]
    elif kind == "done":
        record.update(decode_ok=values[0], bsic=values[1], reduced_frame_number=values[2],
                      burst_offset=values[3])
    elif kind == "cycles":
        record["cycles"] = values[0]
    elif kind == "timeout":
        record["timeout"] = True
    elif kind == "read_errors":
        record["read_errors"] = values[0]


def parse_log(path):
    """Keep the records of the last decode, after any soft reset."""
    record = {"restarts": 0, "done_pulses": 0, "early_done": 0}
    record.update(empty_record())
    with open(path) as log:
        for line in log:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "restart":
                record["restarts"] += 1
                record["early_done"] += record["done_pulses"]
                record["done_pulses"] = 0
                record.update(empty_record())
            elif fields[0] == "done_pulse":
                record["done_pulses"] += 1
            else:
                parse_line(fields, record)
    return record


def metric_writes(branches, gray):
    """List the model's metrics in the order in which the RTL writes them."""
    order = [phase ^ (phase >> 1) if gray else phase for phase in range(16)]
    writes = []
    for branch in branches:
        writes += [(index, branch[index], branch[index ^ 31]) for index in order]
    return writes


def compare(name, got, expected, errors):
    if got != expected:
        errors.append(f"{name}: rtl {got} model {expected}")


def run_seed(seed, executable, build_dir, snr, require_decode, abort):
    words, truth = model.generate_window(seed, snr_db=snr)
    expected = model.decode_window(words)
    window_path = os.path.join(build_dir, f"window_{seed}.hex")
    log_path = os.path.join(build_dir, f"log_{seed}.txt")
    with open(window_path, "w") as window:
        window.writelines(f"{word:08x}\n" for word in words)
    options = [f"+window={window_path}", f"+log={log_path}"]
    if abort is not None:
        options.append(f"+abort={abort}")
    subprocess.run(executable + options, check=True, capture_output=True, text=True)
    record = parse_log(log_path)

    errors = []
    if record.get("timeout") or "decode_ok" not in record:
        errors.append("no decode_done before the timeout")
        return errors, record, expected, truth
    compare("capture port read-back errors", record.get("read_errors"), 0, errors)
    compare("done pulses", record["done_pulses"], 1, errors)
    compare("done pulses of the aborted decode", record["early_done"], 0, errors)
    compare("sample shift", record.get("sample_shift"), expected["sample_shift"], errors)
    compare("burst offset", record["burst_offset"], expected["burst_offset"], errors)
    compare("timing energies", record["energies"], expected["timing_energies"], errors)
    compare("taps", record["taps"], [tuple(tap) for tap in expected["taps"]], errors)
    compare("metric shift", record.get("metric_shift"), expected["metric_shift"], errors)
    compare("equalizer branch metrics", record["metrics"][0], metric_writes(expected["branches"], True), errors)
    compare("code branch metrics", record["metrics"][1], metric_writes(expected["conv_branches"], False), errors)
    compare("equalizer decisions", record["decisions"][0], expected["survivors"], errors)
    compare("equalizer symbols", [record["symbols"][0].get(step) for step in range(model.BURST_SYMBOLS)],
            expected["symbols"], errors)
    compare("code decisions", record["decisions"][1], expected["conv_survivors"], errors)
    compare("decoded bits", [record["symbols"][1].get(step) for step in range(35)], expected["bits"], errors)
    compare("decode_ok", record["decode_ok"], int(expected["decode_ok"]), errors)
    compare("bsic", record["bsic"], expected["bsic"], errors)
    compare("reduced frame number", record["reduced_frame_number"], expected["reduced_frame_number"], errors)
    spacing = {b - a for a, b in zip(record["steps"][0], record["steps"][0][1:])}
    spacing |= {b - a for a, b in zip(record["steps"][1], record["steps"][1][1:])}
    compare("cycles per trellis step", sorted(spacing), [CYCLES_PER_STEP], errors)
    compare("equalizer steps", len(record["steps"][0]), model.BURST_SYMBOLS, errors)
    compare("code steps", len(record["steps"][1]), model.CONV_STEPS, errors)
    if require_decode and (not expected["decode_ok"] or expected["bsic"] != truth["bsic"]):
        errors.append("the model did not decode the generated burst")
    if not -2 <= record["burst_offset"] - truth["offset"] <= 4:
        errors.append(f"burst offset {record['burst_offset']} is not within -2 to 4 of the burst at {truth['offset']}")
    return errors, record, expected, truth


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3])
    parser.add_argument("--snr", type=float, default=12.0)
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--any-outcome", action="store_true",
                        help="compare with the model even where the model fails to decode")
    parser.add_argument("--abort", type=int, metavar="CYCLES",
                        help="soft-reset a first decode after CYCLES cycles, then decode again")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"))
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "gsm_decoder"))
    arguments = parser.parse_args()

    build_dir = os.path.join(os.path.abspath(arguments.build), arguments.simulator)
    os.makedirs(build_dir, exist_ok=True)
    executable = build(arguments.simulator, os.path.abspath(arguments.rtl), build_dir)

    failures = 0
    for seed in arguments.seeds:
        errors, record, expected, truth = run_seed(seed, executable, build_dir, arguments.snr,
                                                  not arguments.any_outcome, arguments.abort)
        status = "FAIL" if errors else "PASS"
        print(f"seed {seed}: {status} bsic {record.get('bsic')} frame {record.get('reduced_frame_number')} "
              f"offset {record.get('burst_offset')} (burst at {truth['offset']}) "
              f"crc {'ok' if record.get('decode_ok') else 'failed'} cycles {record.get('cycles')}", flush=True)
        for error in errors[:8]:
            print(f"  {error[:200]}")
        failures += bool(errors)
    if arguments.abort is not None:
        print(f"each decode followed a soft reset {arguments.abort} cycles into an earlier one")
    print(f"gsm_decoder unit test: {len(arguments.seeds) - failures} of {len(arguments.seeds)} seeds passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
