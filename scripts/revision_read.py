#!/usr/bin/env python3
# Register reads on a netlist over the host link

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import host_link_sim  # noqa: E402
import level as levels  # noqa: E402
from host_link_sim import host_link  # noqa: E402

REVISION_TIE = "u_core.u_config_regs.u_metal_revision.u_bit{bit}_{level}"
TIE_PIN = {"low": "L_LO", "high": "L_HI"}
READS = [("ID", 0x00), ("REVISION", 0x11)]
REPORT_LIMIT_NS = 5000.0
TAIL_NS = 1000.0


def flip_changes(text, bit):
    """Patch lines that move a revision bit to the other tie of its pair."""
    nets = {}
    for level, pin in TIE_PIN.items():
        name = host_link_sim.opendb_to_verilog(REVISION_TIE.format(bit=bit, level=level))
        _, _, pins = host_link_sim.find_instance(text, name)
        nets[level] = pins.get(pin, "")
    driven = [level for level, net in nets.items() if net]
    if len(driven) != 1:
        raise ValueError(f"revision bit {bit} is on {len(driven)} ties of its pair")
    old = driven[0]
    new = "high" if old == "low" else "low"
    net = nets[old].lstrip("\\").replace("[", "\\[").replace("]", "\\]")
    print(f"moving revision bit {bit} from its {old} tie to its {new} tie")
    return [f"disconnect {REVISION_TIE.format(bit=bit, level=old)} {TIE_PIN[old]}",
            f"connect {REVISION_TIE.format(bit=bit, level=new)} {TIE_PIN[new]} {net}"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="netlist, by default the level's final one")
    parser.add_argument("--changes", action="append", default=[],
                        help="apply this patch list to a copy of the netlist first, in the order given")
    parser.add_argument("--flip", type=int, action="append", default=[],
                        help="then move this revision bit to the other tie of its pair")
    parser.add_argument("--out", help="work folder, by default under the level's checks")
    levels.add_argument(parser)
    arguments = parser.parse_args()
    level = levels.from_arguments(arguments)
    arguments.netlist = arguments.netlist or str(level.build / "6_final.v")
    out = Path(arguments.out or level.checks / "revision_read")
    out.mkdir(parents=True, exist_ok=True)
    level.announce("revision_read", netlist=arguments.netlist, patch_lists=" ".join(arguments.changes) or "none",
                   work_folder=out)
    expected = {0x00: host_link.REGISTER_BY_NAME["ID"].reset, 0x11: host_link.METAL_REVISION}
    print(f"expecting REVISION 0x{host_link.METAL_REVISION:04X} from the reference model")

    # Edit a copy of the netlist
    netlist = Path(arguments.netlist)
    if not netlist.exists():
        print(f"  FAIL there is no netlist {netlist}")
        print("REVISION READ FAIL")
        return 1
    if arguments.changes or arguments.flip:
        text = netlist.read_text()
        try:
            for changes in arguments.changes:
                print(f"applying {changes} to a copy of {netlist}")
                text = host_link_sim.apply_changes(text, Path(changes).read_text().splitlines())
            for bit in arguments.flip:
                text = host_link_sim.apply_changes(text, flip_changes(text, bit))
        except (OSError, ValueError) as error:
            print(f"  FAIL {error}")
            print("REVISION READ FAIL")
            return 1
        netlist = out / "edited.v"
        netlist.write_text(text)

    # Read each register
    script = host_link_sim.Script()
    for _, address in READS:
        script.send("READ", address=address)
    script.await_reports(len(READS), REPORT_LIMIT_NS)
    script.statement(f"#({TAIL_NS:g});")
    print("simulating reads of " + ", ".join(f"{name} (0x{address:02X})" for name, address in READS))
    lines = host_link_sim.simulate(script, netlist, out, "revision_read", level)
    if lines is None:
        print("REVISION READ FAIL")
        return 1

    # Compare the reports
    reports, failures = host_link_sim.decode_reports(lines)
    values = {}
    for fields in reports:
        if fields["name"] != "REGISTER":
            failures.append(f"unexpected {fields['name']} report")
        elif fields["address"] in values:
            failures.append(f"second REGISTER report for 0x{fields['address']:02X}")
        else:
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
