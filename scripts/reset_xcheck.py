#!/usr/bin/env python3
# Control outputs after reset, four-state

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import level as levels  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
SRAMS = ["512x32", "256x32", "256x16"]
CONTROL = ["ho_clk", "ho_frame", "ho_data", "gsm_strobe", "umts_strobe", "irq"]
CLOCK_MAIN_NS = 8.6806
CLOCK_HI_NS = 20.0
RESET_NS = 100.0
SETTLE_NS = 500.0
WINDOW_NS = 3000.0
Q_DELAY_NS = 0.05

DRIVER = """`timescale 1ns/1ps
module reset_xcheck_driver;
  logic clk_main = 1'b0;
  logic hi_clk = 1'b0;
  logic rst_n = 1'b0;
  wire gsm_strobe, umts_strobe, irq, ho_clk, ho_frame;
  wire [3:0] ho_data;
  wire adc_ip, adc_in, adc_qp, adc_qn;
  integer unknown [0:5];
  integer rises;
  integer during = 0;
  integer index;
  logic last_ho_clk;

  CHIP dut (
    .clk_main(clk_main), .rst_n(rst_n), .test_mode(1'b0), .scan_en(1'b0), .scan_in(4'b0000),
    .gsm_strobe(gsm_strobe), .umts_strobe(umts_strobe), .irq(irq),
    .hi_clk(hi_clk), .hi_frame(1'b0), .hi_data(4'b0000),
    .ho_clk(ho_clk), .ho_frame(ho_frame), .ho_data(ho_data),
    .adc_ip(adc_ip), .adc_in(adc_in), .adc_qp(adc_qp), .adc_qn(adc_qn)
  );

  always #(CLOCK_MAIN_HALF) clk_main = ~clk_main;
  always #(CLOCK_HI_HALF) hi_clk = ~hi_clk;

  initial begin
    for (index = 0; index < 6; index = index + 1) unknown[index] = 0;
    rises = 0;
    $display("reset low for RESET_NS ns");
    #(RESET_NS / 2);
    repeat (RESET_SAMPLES) begin
      #1;
      if (^{ho_clk, ho_frame, ho_data, gsm_strobe, umts_strobe, irq} === 1'bx) during = during + 1;
    end
    $display("DURING_RESET %0d", during);
    rst_n = 1'b1;
    $display("reset released at %0t ps", $time);
    #(SETTLE_NS);
    $display("sampling from %0t ps for WINDOW_NS ns", $time);
    last_ho_clk = ho_clk;
    repeat (WINDOW_SAMPLES) begin
      #1;
      if (^ho_clk === 1'bx) unknown[0] = unknown[0] + 1;
      if (^ho_frame === 1'bx) unknown[1] = unknown[1] + 1;
      if (^ho_data === 1'bx) unknown[2] = unknown[2] + 1;
      if (^gsm_strobe === 1'bx) unknown[3] = unknown[3] + 1;
      if (^umts_strobe === 1'bx) unknown[4] = unknown[4] + 1;
      if (^irq === 1'bx) unknown[5] = unknown[5] + 1;
      if (ho_clk === 1'b1 && last_ho_clk === 1'b0) rises = rises + 1;
      last_ho_clk = ho_clk;
    end
    $display("OUTPUT ho_clk %0d %b", unknown[0], ho_clk);
    $display("OUTPUT ho_frame %0d %b", unknown[1], ho_frame);
    $display("OUTPUT ho_data %0d %b", unknown[2], ho_data);
    $display("OUTPUT gsm_strobe %0d %b", unknown[3], gsm_strobe);
    $display("OUTPUT umts_strobe %0d %b", unknown[4], umts_strobe);
    $display("OUTPUT irq %0d %b", unknown[5], irq);
    $display("HO_CLK_RISES %0d", rises);
    $finish;
  end
endmodule
"""

ADC_ZERO = """module adc_dual10 (
  input conv_clk,
  input pd,
  output [9:0] data_i,
  output [9:0] data_q,
  inout analog_ip,
  inout analog_in,
  inout analog_qp,
  inout analog_qn
);
  assign data_i = 10'd0;
  assign data_q = 10'd0;
endmodule
"""


def plain_models(source, target, sequential_delay):
    """A copy of kit models that Icarus reads: no specify blocks, timing-check nets replaced by their pins."""
    text = source.read_text()
    text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)
    text = re.sub(r"^\s*wire\s+delayed_\w+(\s*,\s*delayed_\w+)*\s*;\s*$", "", text, flags=re.M)
    text = re.sub(r"\bdelayed_(\w+)", r"\1", text)
    if sequential_delay:
        modules = re.split(r"(?=\bmodule\b)", text)
        for index, module in enumerate(modules):
            if re.search(r"\bihp_(dff|latch)", module):
                modules[index] = re.sub(r"\bbuf\s*\(\s*(Q|Q_N)\s*,", rf"buf #({Q_DELAY_NS}) (\1,", module)
        text = "".join(modules)
    target.write_text(text)
    return target


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="netlist, by default the level's synthesized one")
    parser.add_argument("--adc-model", default=None)
    parser.add_argument("--synthesize", default=None, help="RTL of a stand-in top, mapped to kit cells first")
    parser.add_argument("--out", help="work folder, by default under the level's checks")
    levels.add_argument(parser)
    arguments = parser.parse_args()
    level = levels.from_arguments(arguments)
    arguments.netlist = arguments.netlist or str(level.build / "1_synth.v")
    out = Path(arguments.out or level.checks / "reset_xcheck")
    out.mkdir(parents=True, exist_ok=True)
    if arguments.synthesize:
        level.announce("reset_xcheck", stand_in=arguments.synthesize, work_folder=out)
    else:
        level.announce("reset_xcheck", netlist=arguments.netlist, work_folder=out)

    # Prepare models and the driver
    print(f"preparing kit models in {out}")
    cells = plain_models(KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v", out / "stdcell.v", True)
    pads = plain_models(KIT / "sg13g2_io/verilog/sg13g2_io.v", out / "io.v", False)
    # Bond pads have no model in the kit: they are metal only
    bondpad = out / "bondpad.v"
    bondpad.write_text("module bondpad_70x70 (inout pad);\nendmodule\n")
    srams = [KIT / f"sg13g2_sram/verilog/RM_IHPSG13_1P_{size}_c2_bm_bist.v" for size in SRAMS]
    srams.append(KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    if arguments.adc_model:
        adc = Path(arguments.adc_model)
    else:
        adc = out / "adc_dual10_zero.v"
        adc.write_text(ADC_ZERO)
    driver = DRIVER.replace("CHIP", level.top)
    for name, value in (("CLOCK_MAIN_HALF", CLOCK_MAIN_NS / 2), ("CLOCK_HI_HALF", CLOCK_HI_NS / 2), ("RESET_NS", RESET_NS),
                        ("SETTLE_NS", SETTLE_NS), ("WINDOW_NS", WINDOW_NS), ("WINDOW_SAMPLES", int(WINDOW_NS)),
                        ("RESET_SAMPLES", int(RESET_NS / 2))):
        driver = driver.replace(name, f"{value:g}" if isinstance(value, float) else str(value))
    (out / "driver.sv").write_text(driver)

    # Map a stand-in to kit cells
    netlist = Path(arguments.netlist)
    if arguments.synthesize:
        netlist = out / (Path(arguments.synthesize).stem + "_synth.v")
        liberty = KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
        pad_liberty = KIT / "sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"
        script = (f"read_liberty -lib {liberty}; read_liberty -lib {pad_liberty}; "
                  f"read_slang {arguments.synthesize} {ROOT / 'rtl/adc_dual10.sv'} --top {level.top}; "
                  f"synth -top {level.top} -flatten; dfflibmap -liberty {liberty}; abc -liberty {liberty}; "
                  f"opt_clean; write_verilog -noattr {netlist}")
        print(f"mapping {arguments.synthesize} to kit cells")
        mapped = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True, env=dict(os.environ, TMPDIR="/tmp"))
        if mapped.returncode != 0:
            print(mapped.stdout[-2000:] + mapped.stderr[-2000:])
            print("  FAIL the stand-in does not synthesize")
            print("XCHECK FAIL")
            return 1

    # Build and run the simulation
    if not netlist.exists():
        print(f"  FAIL there is no netlist {netlist}")
        print("XCHECK FAIL")
        return 1
    if fault := level.netlist_fault(netlist):
        print(f"  FAIL {fault}")
        print("XCHECK FAIL")
        return 1
    program = out / "xcheck.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "reset_xcheck_driver", "-o", str(program), str(out / "driver.sv"),
               str(netlist), str(cells), str(KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v"), str(pads), str(bondpad), str(adc)] + [str(path) for path in srams]
    print(f"compiling {netlist} with Icarus")
    built = subprocess.run(command, capture_output=True, text=True)
    if built.returncode != 0:
        print(built.stdout[-2000:] + built.stderr[-2000:])
        print("  FAIL the netlist does not compile")
        print("XCHECK FAIL")
        return 1
    print("simulating reset")
    run = subprocess.run(["vvp", "-n", str(program)], capture_output=True, text=True, timeout=3600)
    (out / "xcheck.log").write_text(run.stdout + run.stderr)
    failures = []
    seen = set()
    for line in run.stdout.splitlines():
        if found := re.match(r"OUTPUT (\w+) (\d+) (\S+)", line):
            name, count, value = found.group(1), int(found.group(2)), found.group(3)
            seen.add(name)
            print(f"  {name}: {count} unknown samples of {int(WINDOW_NS)}, last value {value}")
            if count:
                failures.append(f"{name} is X or Z in {count} samples after reset")
        elif found := re.match(r"DURING_RESET (\d+)", line):
            print(f"  {found.group(1)} samples with an unknown control output in the second half of reset")
            if int(found.group(1)):
                failures.append(f"control outputs are X or Z in {found.group(1)} samples while reset is low")
        elif line.startswith("HO_CLK_RISES") or line.startswith("reset") or line.startswith("sampling"):
            print(f"  {line}")
    for name in CONTROL:
        if name not in seen:
            failures.append(f"no result for {name}")
    for text in failures:
        print(f"  FAIL {text}")
    print(f"{len(failures)} failures")
    print("XCHECK FAIL" if failures else "XCHECK PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
