#!/usr/bin/env python3
# Search done and irq across SOFT_RESET on a netlist

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import host_link_sim  # noqa: E402
import level as levels  # noqa: E402
from host_link_sim import CLOCK_MAIN_NS, HO_CLK_NS, host_link  # noqa: E402

SEARCH_RESET = "dut.\\u_core.search_reset "
REPORT_QUEUED = "dut.\\u_core.sequencer_report_queued "
SEARCH_RESET_CYCLES = 16
FLOOD_READS = 20
REPORT_LIMIT_NS = 5000.0
SETTLE_NS = 1000.0
SETTLE_LIMIT_NS = 20000.0
TAIL_NS = 500.0

# The clear takes effect on the first clk_main edge after search_reset rises. From there irq waits
# for the next ho_step and then the next falling ho_clk edge, two ho_clk periods at most.
IRQ_LIMIT_NS = CLOCK_MAIN_NS + 2 * HO_CLK_NS
ADDRESS = {name: register.address for name, register in host_link.REGISTER_BY_NAME.items()}
# Netlist names of search_reset and of search done's register, escaped as Verilog writes them
CLEAR_SOURCE = "\\u_core.search_reset"
SEARCH_DONE_FLOP = "\\u_core.u_config_regs.irq_status[0]$_DFF_PN0_"
CONE_DEPTH = 4
SEARCH_DONE = 0x0001
ERROR_AND_DROP = 0x0006

MONITORS = f"""  integer reset_cycles = 0;
  integer event_cycles = 0;
  integer event_in_reset = 0;

  // Log search_reset and irq, sampled once in reset and then on every change
  initial begin
    #50;
    $display("MONITOR search_reset %b %0.3f", {SEARCH_RESET}, $realtime);
    $display("MONITOR irq %b %0.3f", irq, $realtime);
  end

  always @({SEARCH_RESET}) begin
    $display("MONITOR search_reset %b %0.3f", {SEARCH_RESET}, $realtime);
  end

  always @(irq) begin
    $display("MONITOR irq %b %0.3f", irq, $realtime);
  end

  // Count the clk_main edges that sample search_reset and the event high
  always @(posedge clk_main) begin
    if (rst_n === 1'b1 && {SEARCH_RESET} === 1'b1) begin
      reset_cycles = reset_cycles + 1;
    end
    if (rst_n === 1'b1 && {REPORT_QUEUED} === 1'b1) begin
      event_cycles = event_cycles + 1;
      if ({SEARCH_RESET} === 1'b1) begin
        event_in_reset = event_in_reset + 1;
      end
    end
  end

  // Raise the queue's report-queued net for exactly one clk_main edge
  task automatic pulse_search_done(input logic in_reset);
    if (in_reset) begin
      @(posedge {SEARCH_RESET});
      #1;
      $display("MARK late_event_forced %0.3f", $realtime);
    end else begin
      @(posedge clk_main);
      #1;
      $display("MARK event_forced %0.3f", $realtime);
    end
    force {REPORT_QUEUED} = 1'b1;
    @(posedge clk_main);
    #1;
    release {REPORT_QUEUED};
  endtask

  task automatic count_cycles();
    $display("MONITOR reset_cycles %0d %0.3f", reset_cycles, $realtime);
    $display("MONITOR event_cycles %0d %0.3f", event_cycles, $realtime);
    $display("MONITOR event_in_reset_cycles %0d %0.3f", event_in_reset, $realtime);
  endtask

"""


def build_script():
    script = host_link_sim.Script()

    # Enable search done alone
    script.send("WRITE", address=ADDRESS["IRQ_ENABLE"], data=SEARCH_DONE)

    # Set packet error with a bad CRC
    bad = bytearray(host_link.encode(host_link.COMMANDS, "READ", address=ADDRESS["ID"]))
    bad[-1] ^= 0xFF
    script.send_bytes(bytes(bad))
    script.await_reports(1, REPORT_LIMIT_NS)

    # Set report dropped by reading faster than reports drain
    for _ in range(FLOOD_READS):
        script.send("READ", address=ADDRESS["ID"])
    script.settle(SETTLE_NS, SETTLE_LIMIT_NS)

    # Read the status before the event
    script.send("READ", address=ADDRESS["IRQ_STATUS"])
    script.await_reports(1, REPORT_LIMIT_NS)

    # Raise search done and read it back
    script.statement("pulse_search_done(1'b0);")
    script.statement(f"#({4 * HO_CLK_NS:g});")
    script.send("READ", address=ADDRESS["IRQ_STATUS"])
    script.await_reports(1, REPORT_LIMIT_NS)

    # Soft reset, then read the registers
    script.mark("soft_reset")
    script.send("SOFT_RESET")
    script.await_reports(1, REPORT_LIMIT_NS)
    for name in ("IRQ_STATUS", "IRQ_ENABLE", "PACKET_ERRORS", "REPORT_DROPS"):
        script.send("READ", address=ADDRESS[name])
    script.await_reports(4, REPORT_LIMIT_NS)

    # Soft reset again with the event in its first cycle
    script.mark("second_soft_reset")
    script.statement("fork pulse_search_done(1'b1); join_none")
    script.send("SOFT_RESET")
    script.await_reports(1, REPORT_LIMIT_NS)
    script.send("READ", address=ADDRESS["IRQ_STATUS"])
    script.await_reports(1, REPORT_LIMIT_NS)
    script.statement(f"#({TAIL_NS:g});")
    script.statement("count_cycles();")
    return script


def parse_log(lines):
    marks = {}
    edges = {"irq": [], "search_reset": []}
    counts = {}
    end = None
    for line in lines:
        if found := re.match(r"MARK (\w+) ([\d.]+)$", line):
            marks[found.group(1)] = float(found.group(2))
        elif found := re.match(r"MONITOR (irq|search_reset) (\S) ([\d.]+)$", line):
            edges[found.group(1)].append((found.group(2), float(found.group(3))))
        elif found := re.match(r"MONITOR (\w+_cycles) (\d+) [\d.]+$", line):
            counts[found.group(1)] = int(found.group(2))
        elif found := re.match(r"END ([\d.]+)$", line):
            end = float(found.group(1))
    return marks, edges, counts, end


def check_reports(reports, failures):
    """Walk the reports in the order the commands made them."""
    queue = list(reports)

    def take(name, address=None):
        if not queue:
            failures.append(f"missing {name} report" + (f" for 0x{address:02X}" if address is not None else ""))
            return None
        fields = queue.pop(0)
        if fields["name"] != name or (address is not None and fields.get("address") != address):
            failures.append(f"expected a {name} report, got {fields}")
            return None
        return fields

    def expect_register(name, expected, when):
        fields = take("REGISTER", ADDRESS[name])
        if fields is None:
            return
        if fields["data"] != expected:
            failures.append(f"{name} reads 0x{fields['data']:04X} {when}, expected 0x{expected:04X}")
        else:
            print(f"  {name} reads 0x{fields['data']:04X} {when} as expected")

    fields = take("PACKET_ERROR")
    if fields is not None and fields["reason"] != host_link.PACKET_ERROR_CRC:
        failures.append(f"PACKET_ERROR reason {fields['reason']}, expected {host_link.PACKET_ERROR_CRC}")
    served = 0
    while queue and queue[0]["name"] == "REGISTER" and queue[0]["address"] == ADDRESS["ID"]:
        served += 1
        queue.pop(0)
    dropped = FLOOD_READS - served
    print(f"  {served} of {FLOOD_READS} flood reads answered, {dropped} dropped")
    if dropped <= 0:
        failures.append("the flood of reads dropped no report, so report dropped is not set")
    expect_register("IRQ_STATUS", ERROR_AND_DROP, "before the event")
    expect_register("IRQ_STATUS", ERROR_AND_DROP | SEARCH_DONE, "after the event")
    take("SOFT_RESET_DONE")
    expect_register("IRQ_STATUS", ERROR_AND_DROP, "after SOFT_RESET")
    expect_register("IRQ_ENABLE", SEARCH_DONE, "after SOFT_RESET")
    expect_register("PACKET_ERRORS", 0x0001, "after SOFT_RESET")
    expect_register("REPORT_DROPS", max(dropped, 0), "after SOFT_RESET")
    take("SOFT_RESET_DONE")
    expect_register("IRQ_STATUS", ERROR_AND_DROP, "after SOFT_RESET with an event in its first cycle")
    for fields in queue:
        failures.append(f"unexpected report {fields}")


def check_irq(marks, edges, counts, end, failures):
    """irq rises with the event, falls within the bound of the first clear and stays low."""
    missing = [f"the simulation log has no {name} mark" for name in
               ("reset_released", "event_forced", "soft_reset", "second_soft_reset", "late_event_forced")
               if name not in marks]
    missing += [f"the simulation log has no {name} count" for name in
                ("reset_cycles", "event_cycles", "event_in_reset_cycles") if name not in counts]
    if end is None:
        missing.append("the simulation log has no end")
    if missing:
        failures += missing
        return

    # Known values from reset release on
    released = marks["reset_released"]
    for signal, changes in edges.items():
        before = [value for value, time in changes if time <= released]
        if not before or before[-1] != "0":
            failures.append(f"{signal} is {before[-1] if before else 'never driven'} when reset is released")
        for value, time in changes:
            if time > released and value not in "01":
                failures.append(f"{signal} is {value} at {time:.3f} ns")
    irq = [(value, time) for value, time in edges["irq"] if time > released]
    search_reset = [(value, time) for value, time in edges["search_reset"] if time > released]

    # The event on one edge outside and one edge inside search_reset
    if counts["event_cycles"] != 2 or counts["event_in_reset_cycles"] != 1:
        failures.append(f"report-queued is high on {counts['event_cycles']} clk_main edges, "
                        f"{counts['event_in_reset_cycles']} of them in search_reset, expected 2 and 1")

    # One search_reset pulse of 16 cycles for each SOFT_RESET
    pulses = [(search_reset[k][1], search_reset[k + 1][1]) for k in range(0, len(search_reset) - 1, 2)]
    if [value for value, _ in search_reset] != ["1", "0", "1", "0"] \
            or not marks["soft_reset"] < pulses[0][0] < marks["second_soft_reset"] < pulses[1][0]:
        failures.append(f"search_reset changes {search_reset} after reset release, "
                        "expected one pulse after each SOFT_RESET")
        return
    for rise, fall in pulses:
        print(f"  search_reset high from {rise:.3f} ns to {fall:.3f} ns")
    if counts["reset_cycles"] != 2 * SEARCH_RESET_CYCLES:
        failures.append(f"search_reset is high on {counts['reset_cycles']} clk_main edges, "
                        f"expected {SEARCH_RESET_CYCLES} for each pulse")

    # irq rises with the event
    rise, fall = pulses[0]
    rises = [time for value, time in irq if value == "1"]
    falls = [time for value, time in irq if value == "0"]
    if [value for value, _ in irq] != ["1", "0"]:
        failures.append(f"irq changes {irq} after reset release, expected one rise after the event and one fall")
    if not rises:
        failures.append("irq does not rise after the event")
    elif not marks["event_forced"] < rises[0] < rise:
        failures.append(f"irq rises at {rises[0]:.3f} ns, outside the event at {marks['event_forced']:.3f} ns "
                        f"and the first search_reset at {rise:.3f} ns")
    else:
        print(f"  irq rises {rises[0] - marks['event_forced']:.1f} ns after the event is forced")

    # irq falls within the bound and stays low
    if not falls:
        failures.append(f"irq is still high at {end:.3f} ns, {end - fall:.1f} ns after the first search_reset ended")
        return
    delay = falls[0] - rise
    print(f"  irq falls {delay:.1f} ns after search_reset rises and {falls[0] - fall:+.1f} ns from its end "
          f"(bound {IRQ_LIMIT_NS:.1f} ns after the rise)")
    if falls[0] < rise:
        failures.append(f"irq falls at {falls[0]:.3f} ns, before search_reset")
    elif delay > IRQ_LIMIT_NS:
        failures.append(f"irq falls {delay:.1f} ns after search_reset rises, more than {IRQ_LIMIT_NS:.1f} ns")
    late = [time for value, time in irq if time > falls[0]]
    if late:
        failures.append(f"irq changes again at {late[0]:.3f} ns, after the event in the second search_reset")


def clear_disabled(text):
    """The netlist with the input at which search_reset enters search done's next state held inactive."""
    instances = {}
    for found in re.finditer(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, flags=re.M | re.S):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", found.group(3))}
        instances[found.group(2)] = (found.group(1), pins)
    if SEARCH_DONE_FLOP not in instances:
        raise ValueError(f"the netlist has no register {SEARCH_DONE_FLOP}")
    drivers, loads = {}, {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ("X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"):
                drivers[net] = (name, pin)
            elif net:
                loads.setdefault(net, []).append((name, pin))

    # Follow search_reset through its buffer tree, counting inversions
    tree = {CLEAR_SOURCE: 0}
    pending = [CLEAR_SOURCE]
    while pending:
        net = pending.pop()
        for name, pin in loads.get(net, []):
            cell, pins = instances[name]
            if pin == "A" and (found := re.match(r"sg13g2_(buf|inv|dlygate)", cell)):
                output = pins.get("Y" if found.group(1) == "inv" else "X")
                if output and output not in tree:
                    tree[output] = tree[net] ^ (found.group(1) == "inv")
                    pending.append(output)

    # Find where the tree enters the register's next-state cone
    entries = []
    pending = [(instances[SEARCH_DONE_FLOP][1].get("D", ""), 1)]
    seen = set()
    while pending:
        net, depth = pending.pop()
        if net in seen or net not in drivers:
            continue
        seen.add(net)
        name, _pin = drivers[net]
        cell, pins = instances[name]
        if "CLK" in pins or "GATE" in pins:
            continue
        for pin, source in pins.items():
            if pin in ("X", "Y") or not source:
                continue
            if source in tree:
                entries.append((name, cell, pin, tree[source]))
            elif depth < CONE_DEPTH:
                pending.append((source, depth + 1))
    if len(entries) != 1:
        raise ValueError(f"search_reset enters the next state of {SEARCH_DONE_FLOP[1:]} at "
                         f"{len(entries)} pins within {CONE_DEPTH} gates, not at one")
    name, cell, pin, inverted = entries[0]
    found, cell, pins = host_link_sim.find_instance(text, name)
    pins[pin] = "1'b1" if inverted else "1'b0"
    print(f"  holding {name}/{pin} ({cell}) at {pins[pin]}, where search_reset enters "
          f"the next state of search done")
    return host_link_sim.write_instance(text, found, cell, name, pins)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="netlist, by default the level's final one")
    parser.add_argument("--changes", action="append", default=[],
                        help="apply this patch list to a copy of the netlist first, in the order given")
    parser.add_argument("--clear-disabled", action="store_true",
                        help="then hold the search_reset input of search done's next state inactive")
    parser.add_argument("--out", help="work folder, by default under the level's checks")
    levels.add_argument(parser)
    arguments = parser.parse_args()
    level = levels.from_arguments(arguments)
    arguments.netlist = arguments.netlist or str(level.build / "6_final.v")
    out = Path(arguments.out or level.checks / "soft_reset_sim")
    out.mkdir(parents=True, exist_ok=True)
    level.announce("soft_reset_sim", netlist=arguments.netlist, patch_lists=" ".join(arguments.changes) or "none",
                   work_folder=out)

    # Edit a copy of the netlist
    netlist = Path(arguments.netlist)
    if not netlist.exists():
        print(f"  FAIL there is no netlist {netlist}")
        print("SOFT RESET SIM FAIL")
        return 1
    if arguments.changes or arguments.clear_disabled:
        text = netlist.read_text()
        try:
            for changes in arguments.changes:
                print(f"applying {changes} to a copy of {netlist}")
                text = host_link_sim.apply_changes(text, Path(changes).read_text().splitlines())
            if arguments.clear_disabled:
                print(f"disabling the clear of search done in a copy of {netlist}")
                text = clear_disabled(text)
        except (OSError, ValueError) as error:
            print(f"  FAIL {error}")
            print("SOFT RESET SIM FAIL")
            return 1
        netlist = out / "edited.v"
        netlist.write_text(text)

    # Simulate
    print("simulating search done set by a forced event, then SOFT_RESET")
    lines = host_link_sim.simulate(build_script(), netlist, out, "soft_reset_sim", level, MONITORS)
    if lines is None:
        print("SOFT RESET SIM FAIL")
        return 1

    # Check reports and pins
    reports, failures = host_link_sim.decode_reports(lines)
    check_reports(reports, failures)
    check_irq(*parse_log(lines), failures)
    for text in failures:
        print(f"  FAIL {text}")
    print(f"{len(failures)} failures")
    print("SOFT RESET SIM FAIL" if failures else "SOFT RESET SIM PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
