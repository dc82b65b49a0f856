#!/usr/bin/env python3
# Register reads on a netlist over the host link

import argparse
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))
import host_link  # noqa: E402
from reset_xcheck import ADC_ZERO, CLOCK_HI_NS, CLOCK_MAIN_NS, KIT, SRAMS, plain_models  # noqa: E402

REVISION_TIES = "u_core.u_config_regs.u_metal_revision.u_bit{bit}_{level}"
READS = [("ID", 0x00), ("REVISION", 0x11)]
TIMEOUT_NS = 20000.0

DRIVER = """`timescale 1ns/1ps
module revision_read_driver;
  logic clk_main = 1'b0;
  logic hi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic hi_frame = 1'b0;
  logic [3:0] hi_data = 4'h0;
  wire gsm_strobe, umts_strobe, irq, ho_clk, ho_frame;
  wire [3:0] ho_data;
  wire adc_ip, adc_in, adc_qp, adc_qn;
  logic [3:0] packet [0:NIBBLES - 1];
  integer index;
  integer received = 0;

  pictor dut (
    .clk_main(clk_main), .rst_n(rst_n), .test_mode(1'b0), .scan_en(1'b0), .scan_in(4'b0000),
    .gsm_strobe(gsm_strobe), .umts_strobe(umts_strobe), .irq(irq),
    .hi_clk(hi_clk), .hi_frame(hi_frame), .hi_data(hi_data),
    .ho_clk(ho_clk), .ho_frame(ho_frame), .ho_data(ho_data),
    .adc_ip(adc_ip), .adc_in(adc_in), .adc_qp(adc_qp), .adc_qn(adc_qn)
  );

  always #(CLOCK_MAIN_HALF) clk_main = ~clk_main;
  always #(CLOCK_HI_HALF) hi_clk = ~hi_clk;

  // Print every report nibble, sampled on the falling edge of ho_clk as the host does
  always @(negedge ho_clk) begin
    if (ho_frame === 1'b1) begin
      $display("NIBBLE %h", ho_data);
      received = received + 1;
    end else if (ho_frame !== 1'b0) begin
      $display("UNKNOWN_FRAME");
    end
  end

  initial begin
    $readmemh("PACKETS", packet);
    #100;
    rst_n = 1'b1;
    $display("reset released at %0t ps", $time);
    #500;
    for (index = 0; index < NIBBLES; index = index + 1) begin
      @(posedge hi_clk);
      #1;
      hi_frame = packet[index] !== 4'hx;
      hi_data = packet[index] === 4'hx ? 4'h0 : packet[index];
    end
    @(posedge hi_clk);
    #1;
    hi_frame = 1'b0;
    #(TIMEOUT_NS);
    $display("RECEIVED %0d", received);
    $finish;
  end
endmodule
"""


def flip_bits(source, target, bits):
    """A copy of the netlist with each listed revision bit moved from its low tie to its high tie."""
    text = source.read_text()
    for bit in bits:
        low = re.escape(REVISION_TIES.format(bit=bit, level="low"))
        high = re.escape(REVISION_TIES.format(bit=bit, level="high"))
        found = re.search(rf"sg13g2_tielo\s+\\{low}\s*\(\s*\.L_LO\(([^)]*)\)\s*\);", text)
        if not found or not found.group(1).strip():
            raise SystemExit(f"revision bit {bit}: no net on the low tie in {source}")
        net = found.group(1).strip()
        text = text[:found.start()] + f"sg13g2_tielo \\{REVISION_TIES.format(bit=bit, level='low')} (\n    .L_LO()\n  );" + text[found.end():]
        pattern = rf"sg13g2_tiehi\s+\\{high}\s*\(\s*(\.L_HI\(\s*\))?\s*\);"
        if not re.search(pattern, text):
            raise SystemExit(f"revision bit {bit}: no free high tie in {source}")
        text = re.sub(pattern, lambda _: f"sg13g2_tiehi \\{REVISION_TIES.format(bit=bit, level='high')} (\n    .L_HI({net} )\n  );", text)
        print(f"moved revision bit {bit} ({net}) to its high tie")
    target.write_text(text)
    return target


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/pictor/6_final.v")
    parser.add_argument("--expect", type=lambda text: int(text, 0), default=host_link.METAL_REVISION,
                        help="REVISION value expected, by default the model's")
    parser.add_argument("--flip", type=int, action="append", default=[],
                        help="move this revision bit to its high tie first, as a metal-only change would")
    parser.add_argument("--out", default="build/checks/revision_read")
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # Prepare models, netlist and packets
    print(f"preparing kit models in {out}")
    cells = plain_models(KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v", out / "stdcell.v", True)
    pads = plain_models(KIT / "sg13g2_io/verilog/sg13g2_io.v", out / "io.v", False)
    bondpad = out / "bondpad.v"
    bondpad.write_text("module bondpad_70x70 (inout pad);\nendmodule\n")
    srams = [KIT / f"sg13g2_sram/verilog/RM_IHPSG13_1P_{size}_c2_bm_bist.v" for size in SRAMS]
    srams.append(KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    adc = out / "adc_dual10_zero.v"
    adc.write_text(ADC_ZERO)
    netlist = Path(arguments.netlist)
    if not netlist.exists():
        print(f"  FAIL there is no netlist {netlist}")
        print("REVISION READ FAIL")
        return 1
    if arguments.flip:
        netlist = flip_bits(netlist, out / "flipped.v", arguments.flip)

    nibbles = []
    for _, address in READS:
        for byte in host_link.encode(host_link.COMMANDS, "READ", address=address):
            nibbles += [f"{byte >> 4:x}", f"{byte & 15:x}"]
        nibbles += ["x", "x"]
    (out / "packets.hex").write_text("\n".join(nibbles) + "\n")
    driver = DRIVER
    for name, value in (("CLOCK_MAIN_HALF", f"{CLOCK_MAIN_NS / 2:g}"), ("CLOCK_HI_HALF", f"{CLOCK_HI_NS / 2:g}"),
                        ("TIMEOUT_NS", f"{TIMEOUT_NS:g}"), ("NIBBLES", str(len(nibbles))),
                        ("PACKETS", str((out / "packets.hex").resolve()))):
        driver = driver.replace(name, value)
    (out / "driver.sv").write_text(driver)

    # Build and run the simulation
    program = out / "revision_read.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "revision_read_driver", "-o", str(program), str(out / "driver.sv"),
               str(netlist), str(cells), str(KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v"), str(pads), str(bondpad), str(adc)]
    command += [str(path) for path in srams]
    print(f"compiling {netlist} with Icarus")
    built = subprocess.run(command, capture_output=True, text=True)
    if built.returncode != 0:
        print(built.stdout[-2000:] + built.stderr[-2000:])
        print("  FAIL the netlist does not compile")
        print("REVISION READ FAIL")
        return 1
    print("simulating reads of " + ", ".join(f"{name} (0x{address:02X})" for name, address in READS))
    run = subprocess.run(["vvp", "-n", str(program)], capture_output=True, text=True, timeout=3600)
    (out / "revision_read.log").write_text(run.stdout + run.stderr)

    # Decode the report packets
    failures = []
    stream = []
    for line in run.stdout.splitlines():
        if found := re.match(r"NIBBLE (\S+)", line):
            if not re.fullmatch(r"[0-9a-f]", found.group(1)):
                failures.append(f"report nibble {found.group(1)} is unknown")
                continue
            stream.append(int(found.group(1), 16))
        elif line.startswith("UNKNOWN_FRAME"):
            failures.append("ho_frame is unknown at a falling ho_clk edge")
    length = host_link.packet_length(host_link.REPORTS, host_link.REPORTS["REGISTER"][0]) * 2
    reports = []
    while len(stream) >= length:
        data = bytes((stream[k] << 4) | stream[k + 1] for k in range(0, length, 2))
        stream = stream[length:]
        try:
            reports.append(host_link.decode(host_link.REPORTS, data))
        except host_link.PacketError as error:
            failures.append(f"report {data.hex()} does not decode: {error}")
    if stream:
        failures.append(f"{len(stream)} report nibbles left over")
    expected = {0x00: host_link.REGISTER_BY_NAME["ID"].reset, 0x11: arguments.expect}
    values = {}
    for fields in reports:
        print(f"  report {fields}")
        if fields["name"] == "REGISTER":
            values[fields["address"]] = fields["data"]
    for name, address in READS:
        if address not in values:
            failures.append(f"no REGISTER report for {name} (0x{address:02X})")
        elif values[address] != expected[address]:
            failures.append(f"{name} reads 0x{values[address]:04X}, expected 0x{expected[address]:04X}")
        else:
            print(f"  {name} reads 0x{values[address]:04X} as expected")
    for text in failures:
        print(f"  FAIL {text}")
    print(f"{len(failures)} failures")
    print("REVISION READ FAIL" if failures else "REVISION READ PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
