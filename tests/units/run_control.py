#!/usr/bin/env python3
"""Build and run the control unit testbench in Verilator."""

import argparse
import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import host_link  # noqa: E402

BUILD = ROOT / "build" / "control"
UNIT = ROOT / "tests" / "units" / "control"
STAND_INS = [UNIT / "pad_models.sv", UNIT / "stand_ins.sv"]
PACKAGE_ONLY = UNIT / "stand_in_package.sv"
SRAM_MODELS = ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist",
               "RM_IHPSG13_1P_256x16_c2_bm_bist", "RM_IHPSG13_1P_core_behavioral_bm_bist"]
RTL = ["clock_buffer", "clock_gate", "clock_mux", "reset_sync", "scan_mux", "sync_2ff",
       "adc_dual10", "clock_reset", "host_fifo", "host_rx", "packet_parser", "metal_revision", "config_regs",
       "report_queue", "host_tx", "search_sequencer", "frame_timer", "pictor_core", "pictor"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default=str(ROOT / "rtl"),
                        help="folder of the RTL under test")
    parser.add_argument("--output", default=str(BUILD / "obj"))
    parser.add_argument("--seed", type=int, default=1,
                        help="seed of the random power-up state")
    parser.add_argument("--jobs", type=int, default=4, help="build threads")
    parser.add_argument("--real-groups", action="store_true",
                        help="use the processing groups of the RTL folder and run the host link tests")
    arguments = parser.parse_args()

    # Check that the stand-in groups and pad models are there
    needed = [STAND_INS[0], PACKAGE_ONLY] if arguments.real_groups else STAND_INS
    missing = [str(path) for path in needed if not path.exists()]
    if missing:
        print("FAIL missing stand-ins:", " ".join(missing))
        return 1

    # Build
    sources = [str(path) for path in needed] + [str(ROOT / "sim" / "kit_cells.sv")]
    if arguments.real_groups:
        sram = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
        sources += [str(sram / f"{name}.v") for name in SRAM_MODELS]
        sources += sorted(str(path) for path in pathlib.Path(arguments.rtl).glob("*.sv"))
    else:
        sources += [str(pathlib.Path(arguments.rtl) / f"{name}.sv") for name in RTL]
    sources.append(str(ROOT / "tests" / "units" / "control_tb.sv"))
    command = ["verilator", "--binary", "--timing", "-j", str(arguments.jobs), "--top-module", "control_tb",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-PINMISSING",
               "--x-assign", "unique", "--x-initial", "unique", "--x-initial-edge", "-DFUNCTIONAL",
               "--Mdir", arguments.output, "-o", "control_tb"] + sources
    print("run_control: building")
    build = subprocess.run(command, capture_output=True, text=True)
    if build.returncode != 0:
        print(build.stdout[-4000:], build.stderr[-4000:])
        print("FAIL build")
        return 1

    # Simulate
    print(f"run_control: simulating from a random power-up state, seed {arguments.seed}")
    simulation = subprocess.run([str(pathlib.Path(arguments.output) / "control_tb"),
                                 "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}",
                                 f"+revision={host_link.METAL_REVISION}"]
                                + (["+host_only"] if arguments.real_groups else []),
                                capture_output=True, text=True)
    log = simulation.stdout
    (pathlib.Path(arguments.output).parent / "control_tb.log").write_text(log + simulation.stderr)
    reports = 0
    failures = 0
    for line in log.splitlines():
        if line.startswith("REPORT "):
            reports += 1

            # Decode every report with the reference model
            try:
                host_link.decode_report(bytes.fromhex(line.split()[1]))
            except host_link.PacketError as error:
                print(f"FAIL model rejects {line.split()[1]}: {error}")
                failures += 1
        elif not line.startswith("REPORT"):
            print(line)
    print(f"run_control: {reports} reports decoded by the model, {failures} rejected")
    passed = simulation.returncode == 0 and failures == 0 and "\nPASS" in "\n" + log
    print("run_control:", "PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
