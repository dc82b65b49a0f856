# Host link simulation of a netlist

import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))
import host_link  # noqa: E402
from reset_xcheck import ADC_ZERO, CLOCK_HI_NS, CLOCK_MAIN_NS, KIT, SRAMS, plain_models  # noqa: E402

HO_CLK_NS = 3 * CLOCK_MAIN_NS
RUN_LIMIT_S = 3600
WATCHDOG_NS = 100000.0

DRIVER = """`timescale 1ns/1ps
module host_link_driver;
  logic clk_main = 1'b0;
  logic hi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic hi_frame = 1'b0;
  logic [3:0] hi_data = 4'h0;
  wire gsm_strobe, umts_strobe, irq, ho_clk, ho_frame;
  wire [3:0] ho_data;
  wire adc_ip, adc_in, adc_qp, adc_qn;
  logic [3:0] packet [0:NIBBLES - 1];
  logic last_frame = 1'b0;
  integer received = 0;
  integer reports = 0;
  integer base = 0;

  CHIP dut (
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
    if (last_frame === 1'b1 && ho_frame === 1'b0) begin
      reports = reports + 1;
    end
    last_frame = ho_frame;
  end

  // Send one packet from the nibble list
  task automatic send(input integer first, input integer count);
    integer index;
    for (index = first; index < first + count; index = index + 1) begin
      @(posedge hi_clk);
      #1;
      hi_frame = 1'b1;
      hi_data = packet[index];
    end
    @(posedge hi_clk);
    #1;
    hi_frame = 1'b0;
    hi_data = 4'h0;
  endtask

  // Wait until the host has taken a number of reports since the last settle
  task automatic await(input integer count, input real limit);
    real start;
    start = $realtime;
    while (reports - base < count && $realtime - start < limit) begin
      #10;
    end
    if (reports - base < count) begin
      $display("TIMEOUT %0d of %0d reports after %0.1f ns", reports - base, count, limit);
    end
  endtask

  // Wait until ho_frame has stayed low for a gap, then count reports afresh
  task automatic settle(input real gap, input real limit);
    real start;
    real last;
    start = $realtime;
    last = $realtime;
    while ($realtime - last < gap && $realtime - start < limit) begin
      #10;
      if (ho_frame !== 1'b0) begin
        last = $realtime;
      end
    end
    if ($realtime - last < gap) begin
      $display("TIMEOUT the report stream did not stop within %0.1f ns", limit);
    end
    base = reports;
  endtask

  // Stop a simulation that hangs
  initial begin
    #(WATCHDOG_NS);
    $display("TIMEOUT watchdog at %0.3f", $realtime);
    $finish;
  end

MONITORS
  initial begin
    $readmemh("PACKETS", packet);
    #100;
    rst_n = 1'b1;
    $display("MARK reset_released %0.3f", $realtime);
    #500;
STEPS
    $display("RECEIVED %0d", received);
    $display("END %0.3f", $realtime);
    $finish;
  end
endmodule
"""


class Script:
    """Packets and driver statements of one simulation, in the order they run."""

    def __init__(self):
        self.nibbles = []
        self.steps = []
        self.expected = 0

    def send_bytes(self, data):
        first = len(self.nibbles)
        for byte in data:
            self.nibbles += [byte >> 4, byte & 15]
        self.steps.append(f"send({first}, {2 * len(data)});")

    def send(self, name, **fields):
        self.send_bytes(host_link.encode(host_link.COMMANDS, name, **fields))

    def await_reports(self, count, limit_ns):
        self.expected += count
        self.steps.append(f"await({self.expected}, {limit_ns:g});")

    def settle(self, gap_ns, limit_ns):
        self.expected = 0
        self.steps.append(f"settle({gap_ns:g}, {limit_ns:g});")

    def mark(self, name):
        self.steps.append(f'$display("MARK {name} %0.3f", $realtime);')

    def statement(self, text):
        self.steps.append(text)


def opendb_to_verilog(name):
    """A Verilog identifier for an OpenDB instance or net name."""
    plain = name.replace("\\[", "[").replace("\\]", "]")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return "\\" + plain + " "


def find_instance(text, name):
    """The span, cell and pin connections of one instance in a flat netlist."""
    pattern = rf"^(\s*)(\w+)\s+{re.escape(name.rstrip())}\s*\((.*?)\);"
    matches = list(re.finditer(pattern, text, flags=re.M | re.S))
    if len(matches) != 1:
        raise ValueError(f"instance {name.strip()} is found {len(matches)} times")
    found = matches[0]
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", found.group(3)))
    return found, found.group(2), {pin: net.strip() for pin, net in pins.items()}


def connection(pin, net):
    # Escaped identifiers end at white space
    if net.startswith("\\"):
        net += " "
    return f".{pin}({net})"


def write_instance(text, found, cell, name, pins):
    connections = ",\n    ".join(connection(pin, net) for pin, net in pins.items())
    body = f"{found.group(1)}{cell} {name.rstrip()} ({connections});"
    return text[:found.start()] + body + text[found.end():]


def declare_net(text, net):
    """Declare a net in the top module when the netlist lacks it."""
    if re.search(rf"^\s*wire\s+{re.escape(net.rstrip())}\s*;", text, flags=re.M):
        return text
    first = re.search(r"^\s*wire\s", text, flags=re.M)
    if not first:
        raise ValueError("the netlist has no wire declarations")
    return text[:first.start()] + f"\n wire {net.rstrip()} ;" + text[first.start():]


def apply_changes(text, lines):
    """Apply the connect, disconnect and reroute lines of a metal revision's patch list to a netlist text."""
    for line in lines:
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "connect" and len(words) == 4:
            instance, pin, net = opendb_to_verilog(words[1]), words[2], opendb_to_verilog(words[3])
            text = declare_net(text, net)
            found, cell, pins = find_instance(text, instance)
            pins[pin] = net.rstrip()
            text = write_instance(text, found, cell, instance, pins)
            print(f"  connected {words[1]} {pin} to {words[3]}")
        elif words[0] == "disconnect" and len(words) == 3:
            instance, pin = opendb_to_verilog(words[1]), words[2]
            found, cell, pins = find_instance(text, instance)
            if pins.pop(pin, None) is None:
                raise ValueError(f"{words[1]} has no connection on {pin}")
            text = write_instance(text, found, cell, instance, pins)
            print(f"  disconnected {words[1]} {pin}")
        elif words[0] == "reroute" and len(words) == 2:
            net = opendb_to_verilog(words[1]).rstrip()
            if not re.search(rf"^\s*wire\s+{re.escape(net)}\s*;", text, flags=re.M):
                raise ValueError(f"net {words[1]} to reroute is not in the netlist")
            print(f"  kept the connections of {words[1]}, which is only routed again")
        else:
            raise ValueError(f"patch line not understood: {line.strip()}")
    return text


def prepare(out):
    """Kit models, the bond pad and the zero ADC, as Icarus reads them."""
    print(f"preparing kit models in {out}")
    cells = plain_models(KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v", out / "stdcell.v", True)
    pads = plain_models(KIT / "sg13g2_io/verilog/sg13g2_io.v", out / "io.v", False)
    bondpad = out / "bondpad.v"
    bondpad.write_text("module bondpad_70x70 (inout pad);\nendmodule\n")
    adc = out / "adc_dual10_zero.v"
    adc.write_text(ADC_ZERO)
    models = [cells, KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v", pads, bondpad, adc]
    models += [KIT / f"sg13g2_sram/verilog/RM_IHPSG13_1P_{size}_c2_bm_bist.v" for size in SRAMS]
    models.append(KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    return models


def simulate(script, netlist, out, name, level, monitors=""):
    """Build and run the driver on a level's netlist. Returns the log lines, or None with the reason printed."""
    if fault := level.netlist_fault(netlist):
        print(f"  FAIL {fault}")
        return None
    models = prepare(out)
    packets = out / "packets.hex"
    packets.write_text("".join(f"{nibble:x}\n" for nibble in script.nibbles) or "0\n")
    driver = DRIVER.replace("CHIP", level.top).replace("MONITORS", monitors).replace("STEPS", "\n".join(f"    {step}" for step in script.steps))
    for key, value in (("CLOCK_MAIN_HALF", f"{CLOCK_MAIN_NS / 2:g}"), ("CLOCK_HI_HALF", f"{CLOCK_HI_NS / 2:g}"),
                       ("WATCHDOG_NS", f"{WATCHDOG_NS:g}"), ("NIBBLES", str(max(len(script.nibbles), 1))),
                       ("PACKETS", str(packets.resolve()))):
        driver = driver.replace(key, value)
    (out / "driver.sv").write_text(driver)

    # Compile
    program = out / f"{name}.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "host_link_driver", "-o", str(program),
               str(out / "driver.sv"), str(netlist)] + [str(path) for path in models]
    print(f"compiling {netlist} with Icarus")
    start = time.monotonic()
    try:
        built = subprocess.run(command, capture_output=True, text=True, timeout=RUN_LIMIT_S)
    except FileNotFoundError:
        print("  FAIL iverilog is not installed")
        return None
    except subprocess.TimeoutExpired:
        print(f"  FAIL compilation ran past {RUN_LIMIT_S} s")
        return None
    if built.returncode != 0:
        print(built.stdout[-2000:] + built.stderr[-2000:])
        print("  FAIL the netlist does not compile")
        return None
    print(f"  compiled in {time.monotonic() - start:.1f} s")

    # Run
    start = time.monotonic()
    try:
        run = subprocess.run(["vvp", "-n", str(program)], capture_output=True, text=True, timeout=RUN_LIMIT_S)
    except FileNotFoundError:
        print("  FAIL vvp is not installed")
        return None
    except subprocess.TimeoutExpired:
        print(f"  FAIL the simulation ran past {RUN_LIMIT_S} s")
        return None
    (out / f"{name}.log").write_text(run.stdout + run.stderr)
    lines = run.stdout.splitlines()
    ended = [line for line in lines if line.startswith("END ")]
    if run.returncode != 0 or not ended:
        print(run.stdout[-2000:] + run.stderr[-2000:])
        print(f"  FAIL the simulation stopped early (exit code {run.returncode})")
        return None
    print(f"  simulated {float(ended[0].split()[1]):.0f} ns in {time.monotonic() - start:.1f} s")
    return lines


def decode_reports(lines):
    """The report packets of a simulation log, and the faults found while decoding them."""
    failures = []
    stream = []
    for line in lines:
        if found := re.match(r"NIBBLE (\S+)$", line):
            if not re.fullmatch(r"[0-9a-f]", found.group(1)):
                failures.append(f"report nibble {found.group(1)} is unknown")
                continue
            stream.append(int(found.group(1), 16))
        elif line == "UNKNOWN_FRAME":
            failures.append("ho_frame is unknown at a falling ho_clk edge")
        elif line.startswith("TIMEOUT"):
            failures.append(f"time-out: {line}")
        elif re.match(r"(MARK \w+|END|RECEIVED|MONITOR \w+) ", line) or re.search(r": \$finish called at \d+", line):
            continue
        elif line.strip():
            failures.append(f"simulation line not understood: {line}")
    reports = []
    while stream:
        length = host_link.packet_length(host_link.REPORTS, (stream[0] << 4) | stream[1] if len(stream) > 1 else -1)
        if length is None or len(stream) < 2 * length:
            failures.append(f"{len(stream)} report nibbles left over that form no report")
            break
        data = bytes((stream[k] << 4) | stream[k + 1] for k in range(0, 2 * length, 2))
        stream = stream[2 * length:]
        try:
            reports.append(host_link.decode(host_link.REPORTS, data))
        except host_link.PacketError as error:
            failures.append(f"report {data.hex()} does not decode: {error}")
    for fields in reports:
        print(f"  report {fields}")
    return reports, failures
