#!/usr/bin/env python3
"""Host link packets of Pictor-NLM: commands, reports and CRC-8."""

import argparse
import collections
import json
import random
import sys
from pathlib import Path

POLYNOMIAL = 0x07

COMMANDS = {
    "WRITE": (0x01, ("address", 1), ("data", 2)),
    "READ": (0x02, ("address", 1)),
    "GSM_SEARCH": (0x10,),
    "UMTS_SEARCH": (0x20,),
    "UMTS_FOLLOWUP": (0x21,),
    "SOFT_RESET": (0x30,),
}

REPORTS = {
    "REGISTER": (0x81, ("address", 1), ("data", 2)),
    "BUSY": (0x82, ("command", 1)),
    "PACKET_ERROR": (0x83, ("reason", 1)),
    "GSM_CELL": (0x90, ("bsic", 1), ("reduced_frame_number", 3),
                 ("frequency_error", 2), ("frame_position", 2)),
    "UMTS_CELL": (0xA0, ("scrambling_code", 2), ("frame_position", 3),
                  ("cpich_energy", 2), ("frequency_real", 2),
                  ("frequency_imag", 2)),
    "NO_CELL": (0xB0, ("system", 1), ("reason", 1)),
    "SOFT_RESET_DONE": (0xC0,),
}

# Field ranges that the chip can produce
LIMITS = {
    "bsic": 1 << 6,
    "reduced_frame_number": 1 << 19,
    "frame_position_gsm": 2500,
    "frame_position_umts": 76800,
    "scrambling_code": 512,
}

PACKET_ERROR_CRC = 1
PACKET_ERROR_LENGTH = 2
PACKET_ERROR_COMMAND = 3

# Metal revision of this release, read in REVISION bits 3 to 0
METAL_REVISION = 1

# Build figures that CAPABILITY reports besides the correlator count
EXCLUSION_ENTRIES = 8
CODES_PER_GROUP = 8

# Design files of the parts, each naming its correlator count in its bench defines
ROOT = Path(__file__).resolve().parents[1]
DESIGN_FILES = [ROOT / "design.json", *sorted((ROOT / "designs").glob("*.json"))]

# CAPABILITY of the two parts, as the interface document and the eight-correlator part give them
KNOWN_CAPABILITY = {4: 0x0824, 8: 0x0818}

# IRQ_STATUS bits and the length of a soft reset in clk_main cycles
IRQ_SEARCH_DONE = 0x0001
IRQ_PACKET_ERROR = 0x0002
IRQ_REPORT_DROP = 0x0004
SOFT_RESET_CYCLES = 16

# Register map, with the bits that a WRITE keeps (RW) or clears with a 1 (W1C)
Register = collections.namedtuple("Register", "address name access reset bits")

REGISTER_MAP = [
    Register(0x00, "ID", "RO", 0x504E, 0x0000),
    Register(0x01, "STATUS", "RO", 0x0000, 0x0000),
    Register(0x02, "IRQ_STATUS", "W1C", 0x0000, 0x0007),
    Register(0x03, "IRQ_ENABLE", "RW", 0x0001, 0x0007),
    Register(0x04, "CONTROL", "RW", 0x0000, 0x0003),
    Register(0x05, "DC_SHIFT", "RW", 0x000A, 0x000F),
    Register(0x06, "PSCH_SHIFT", "RW", 0x0008, 0x000F),
    Register(0x07, "PSCH_THRESHOLD", "RW", 0x002E, 0x00FF),
    Register(0x08, "SSCH_THRESHOLD", "RW", 0x0018, 0x00FF),
    Register(0x09, "CPICH_THRESHOLD", "RW", 0x0018, 0x00FF),
    Register(0x0A, "FCCH_THRESHOLD", "RW", 0x000B, 0x00FF),
    Register(0x0B, "FCCH_RUN", "RW", 0x008C, 0xFFFF),
    Register(0x0C, "GSM_TIMEOUT", "RW", 0x000C, 0x00FF),
    Register(0x0D, "FOLLOWUP_AGE", "RW", 0x0008, 0x00FF),
    Register(0x0E, "PACKET_ERRORS", "RC", 0x0000, 0x0000),
    Register(0x0F, "REPORT_DROPS", "RC", 0x0000, 0x0000),
    Register(0x10, "CAPABILITY", "RO", None, 0x0000),
    Register(0x11, "REVISION", "RO", METAL_REVISION & 0x000F, 0x0000),
]

REGISTER_BY_ADDRESS = {register.address: register for register in REGISTER_MAP}
REGISTER_BY_NAME = {register.name: register for register in REGISTER_MAP}


def capability(num_correlators):
    """CAPABILITY of a part: exclusion entries, CPICH rounds per group and correlators."""
    if not 4 <= num_correlators <= 8:
        raise ValueError(f"NUM_CORRELATORS {num_correlators} is outside 4 to 8")
    rounds = -(-CODES_PER_GROUP // num_correlators)
    return (EXCLUSION_ENTRIES << 8) | (rounds << 4) | num_correlators


def register_map(num_correlators):
    """The register map of a part, with its CAPABILITY reset value."""
    return [register._replace(reset=capability(num_correlators)) if register.name == "CAPABILITY" else register
            for register in REGISTER_MAP]


def design_correlators(path):
    """NUM_CORRELATORS from the bench defines of a design file; a file without it is an error."""
    bench = json.loads(Path(path).read_text()).get("bench") or {}
    defines = bench.get("defines") or []
    if isinstance(defines, dict):
        defines = [f"{name}={value}" for name, value in defines.items()]
    for define in defines:
        name, _, value = str(define).partition("=")
        if name.strip() == "NUM_CORRELATORS":
            return int(value)
    raise ValueError(f"{path}: the bench defines do not set NUM_CORRELATORS")


class PacketError(Exception):
    def __init__(self, reason, text):
        super().__init__(text)
        self.reason = reason


def crc8(data, crc=0):
    for byte in data:
        crc ^= byte
        for _ in range(8):
            if crc & 0x80:
                crc = ((crc << 1) ^ POLYNOMIAL) & 0xFF
            else:
                crc = (crc << 1) & 0xFF
    return crc


def packet_length(table, code):
    for layout in table.values():
        if layout[0] == code:
            return 2 + sum(size for _, size in layout[1:])
    return None


def encode(table, name, **fields):
    layout = table[name]
    body = [layout[0]]
    for field, size in layout[1:]:
        value = fields[field]
        if value < 0:
            value += 1 << (8 * size)
        if not 0 <= value < 1 << (8 * size):
            raise ValueError(f"{name}.{field} = {fields[field]} does not fit")
        body += list(value.to_bytes(size, "big"))
    return bytes(body + [crc8(body)])


def decode(table, packet):
    packet = bytes(packet)
    if not packet:
        raise PacketError(PACKET_ERROR_LENGTH, "empty packet")
    for name, layout in table.items():
        if layout[0] == packet[0]:
            break
    else:
        raise PacketError(PACKET_ERROR_COMMAND, f"unknown code 0x{packet[0]:02X}")
    if len(packet) != packet_length(table, packet[0]):
        raise PacketError(PACKET_ERROR_LENGTH, f"{name}: {len(packet)} bytes")
    if crc8(packet) != 0:
        raise PacketError(PACKET_ERROR_CRC, f"{name}: CRC 0x{packet[-1]:02X} is wrong")
    fields = {"name": name}
    position = 1
    for field, size in layout[1:]:
        fields[field] = int.from_bytes(packet[position:position + size], "big")
        position += size
    return fields


def encode_command(name, **fields):
    return encode(COMMANDS, name, **fields)


def decode_command(packet):
    return decode(COMMANDS, packet)


def encode_report(name, **fields):
    return encode(REPORTS, name, **fields)


def decode_report(packet):
    return decode(REPORTS, packet)


def to_nibbles(packet):
    nibbles = []
    for byte in packet:
        nibbles += [byte >> 4, byte & 0xF]
    return nibbles


def from_nibbles(nibbles):
    if len(nibbles) % 2:
        raise PacketError(PACKET_ERROR_LENGTH, f"{len(nibbles)} nibbles")
    return bytes((high << 4) | low for high, low in zip(nibbles[0::2], nibbles[1::2]))


class RegisterFile:
    """Registers as READ and WRITE packets see them, without the search engine."""

    def __init__(self, num_correlators):
        self.registers = register_map(num_correlators)
        self.reset()

    def reset(self):
        self.values = {register.address: register.reset for register in self.registers}

    def read(self, address):
        register = REGISTER_BY_ADDRESS.get(address)
        if register is None:
            return 0
        value = self.values[address]
        if register.access == "RC":
            self.values[address] = 0
        return value

    def write(self, address, data):
        register = REGISTER_BY_ADDRESS.get(address)
        if register is None:
            return
        if register.access == "RW":
            self.values[address] = data & register.bits
        elif register.access == "W1C":
            self.values[address] &= ~(data & register.bits)

    def clock(self, write=None, events=0, search_reset=False):
        """One clk_main cycle of IRQ_STATUS: a W1C write, the events of the cycle and SOFT_RESET."""
        address = REGISTER_BY_NAME["IRQ_STATUS"].address
        value = self.values[address]
        if write is not None:
            value &= ~(write & REGISTER_BY_NAME["IRQ_STATUS"].bits)

        # An event wins over a write of 1 to its bit
        value |= events & REGISTER_BY_NAME["IRQ_STATUS"].bits

        # SOFT_RESET clears search done in each of its cycles and wins over a search-done event
        if search_reset:
            value &= ~IRQ_SEARCH_DONE
        self.values[address] = value

    def soft_reset(self, events=None):
        """SOFT_RESET as the registers see it: 16 cycles of search_reset, with the events of each cycle."""
        events = list(events or [])
        for cycle in range(SOFT_RESET_CYCLES):
            self.clock(events=events[cycle] if cycle < len(events) else 0, search_reset=True)

    def irq(self):
        status = self.values[REGISTER_BY_NAME["IRQ_STATUS"].address]
        return bool(status & self.values[REGISTER_BY_NAME["IRQ_ENABLE"].address])

    def serve(self, packet):
        """Answer one command packet: a READ gives its REGISTER report, a WRITE nothing."""
        fields = decode_command(packet)
        if fields["name"] == "READ":
            address = fields["address"]
            return encode_report("REGISTER", address=address, data=self.read(address))
        if fields["name"] == "WRITE":
            self.write(fields["address"], fields["data"])
        return None


def check_registers(generator, num_correlators):
    """Reset values, writes and reads of the register map of a part."""
    failures = []
    checked = 0
    registers = RegisterFile(num_correlators)

    def expect(address, expected, what):
        nonlocal checked
        checked += 1
        report = registers.serve(encode_command("READ", address=address))
        if report != encode_report("REGISTER", address=address, data=expected):
            failures.append(f"{what}: 0x{address:02X} gave {report.hex()}, expected 0x{expected:04X}")

    def write(address, data):
        registers.serve(encode_command("WRITE", address=address, data=data))

    revision = REGISTER_BY_NAME["REVISION"].address

    # Read every register after reset
    for register in registers.registers:
        expect(register.address, register.reset, f"{register.name} after reset")
    expect(revision, METAL_REVISION, "metal revision after reset")

    # Check CAPABILITY's fields against the part
    value = capability(num_correlators)
    fields = (value & 0xF, (value >> 4) & 0xF, (value >> 8) & 0xF, value >> 12)
    checked += 1
    if fields != (num_correlators, -(-8 // num_correlators), 8, 0):
        failures.append(f"CAPABILITY 0x{value:04X} does not give {num_correlators} correlators, their rounds and 8 entries")
    if num_correlators in KNOWN_CAPABILITY and value != KNOWN_CAPABILITY[num_correlators]:
        failures.append(f"CAPABILITY 0x{value:04X}, expected 0x{KNOWN_CAPABILITY[num_correlators]:04X}")

    # Write each register with ones, a pattern, zeros and a random word
    for register in registers.registers:
        for data in (0xFFFF, 0x5A3C, 0x0000, generator.randrange(1 << 16)):
            registers.reset()
            write(register.address, data)
            if register.access == "RW":
                expected = data & register.bits
            elif register.access == "W1C":
                expected = register.reset & ~data
            else:
                expected = register.reset
            expect(register.address, expected, f"{register.name} after a WRITE of 0x{data:04X}")
            expect(revision, METAL_REVISION, f"REVISION after a WRITE of 0x{data:04X} to {register.name}")

    # Clear on read
    registers.reset()
    for name in ("PACKET_ERRORS", "REPORT_DROPS"):
        address = REGISTER_BY_NAME[name].address
        registers.values[address] = 5
        expect(address, 5, f"{name} with a count")
        expect(address, 0, f"{name} after a READ")

    # Addresses above the map read 0 and ignore writes
    for address in range(max(REGISTER_BY_ADDRESS) + 1, 256):
        write(address, 0xFFFF)
        expect(address, 0, "address outside the map")
    expect(revision, METAL_REVISION, "REVISION after writes outside the map")

    # Interrupt status against events, W1C writes and SOFT_RESET
    irq_status = REGISTER_BY_NAME["IRQ_STATUS"].address
    irq_enable = REGISTER_BY_NAME["IRQ_ENABLE"].address
    every_bit = IRQ_SEARCH_DONE | IRQ_PACKET_ERROR | IRQ_REPORT_DROP
    cases = [
        ("every event", [dict(events=every_bit)], every_bit),
        ("a W1C write of ones", [dict(events=every_bit), dict(write=every_bit)], 0),
        ("an event with a W1C write of its bit", [dict(events=every_bit), dict(write=every_bit, events=IRQ_SEARCH_DONE)],
         IRQ_SEARCH_DONE),
        ("SOFT_RESET", [dict(events=every_bit), dict(search_reset=True)], IRQ_PACKET_ERROR | IRQ_REPORT_DROP),
        ("search done in a SOFT_RESET cycle", [dict(search_reset=True, events=IRQ_SEARCH_DONE)], 0),
        ("other events in a SOFT_RESET cycle", [dict(search_reset=True, events=every_bit)], IRQ_PACKET_ERROR | IRQ_REPORT_DROP),
        ("search done after SOFT_RESET", [dict(search_reset=True), dict(events=IRQ_SEARCH_DONE)], IRQ_SEARCH_DONE),
    ]
    for what, cycles, expected in cases:
        registers.reset()
        for cycle in cycles:
            registers.clock(**cycle)
        expect(irq_status, expected, f"IRQ_STATUS after {what}")

    # A search done in the first cycle of a whole SOFT_RESET, with bits 1 and 2 and the enables kept
    registers.reset()
    write(irq_enable, every_bit)
    registers.clock(events=IRQ_PACKET_ERROR | IRQ_REPORT_DROP)
    registers.soft_reset(events=[IRQ_SEARCH_DONE])
    expect(irq_status, IRQ_PACKET_ERROR | IRQ_REPORT_DROP, "IRQ_STATUS after a SOFT_RESET that meets search done")
    expect(irq_enable, every_bit, "IRQ_ENABLE after SOFT_RESET")
    registers.reset()
    registers.clock(events=IRQ_SEARCH_DONE)
    irq_before = registers.irq()
    registers.soft_reset()
    checked += 1
    if not irq_before or registers.irq():
        failures.append(f"irq with search done enabled: {irq_before} before SOFT_RESET, {registers.irq()} after")
    expect(revision, METAL_REVISION, "REVISION after SOFT_RESET")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"host_link registers at {num_correlators} correlators: {checked} reads, {len(failures)} failures")
    return len(failures)


def example_packets(generator):
    """One packet of every command and report with random fields."""
    packets = [
        (COMMANDS, encode_command("WRITE", address=generator.randrange(16),
                                  data=generator.randrange(1 << 16))),
        (COMMANDS, encode_command("READ", address=generator.randrange(256))),
        (REPORTS, encode_report("REGISTER", address=generator.randrange(16),
                                data=generator.randrange(1 << 16))),
        (REPORTS, encode_report("BUSY", command=generator.choice([0x10, 0x20, 0x21]))),
        (REPORTS, encode_report("PACKET_ERROR", reason=generator.randrange(1, 4))),
        (REPORTS, encode_report(
            "GSM_CELL", bsic=generator.randrange(LIMITS["bsic"]),
            reduced_frame_number=generator.randrange(LIMITS["reduced_frame_number"]),
            frequency_error=generator.randrange(-32768, 32768),
            frame_position=generator.randrange(LIMITS["frame_position_gsm"]))),
        (REPORTS, encode_report(
            "UMTS_CELL", scrambling_code=generator.randrange(LIMITS["scrambling_code"]),
            frame_position=generator.randrange(LIMITS["frame_position_umts"]),
            cpich_energy=generator.randrange(1 << 16),
            frequency_real=generator.randrange(-32768, 32768),
            frequency_imag=generator.randrange(-32768, 32768))),
        (REPORTS, encode_report("NO_CELL", system=generator.choice([0x10, 0x20]),
                                reason=generator.randrange(1, 7))),
        (REPORTS, encode_report("SOFT_RESET_DONE")),
    ]
    for name in ("GSM_SEARCH", "UMTS_SEARCH", "UMTS_FOLLOWUP", "SOFT_RESET"):
        packets.append((COMMANDS, encode_command(name)))
    return packets


def self_check(rounds, inject_error, seed, designs):
    generator = random.Random(seed)
    failures = 0
    checked = 0

    # Check the CRC against its defining property
    if crc8(b"123456789") != 0xF4:
        print("FAIL crc8 check value")
        failures += 1

    # Round-trip every packet through nibbles and the decoder
    for _ in range(rounds):
        for table, packet in example_packets(generator):
            wire = to_nibbles(packet)
            if inject_error:
                wire[generator.randrange(len(wire))] ^= 1 << generator.randrange(4)
            try:
                fields = decode(table, from_nibbles(wire))
                if encode(table, fields.pop("name"), **fields) != packet:
                    raise PacketError(0, "fields do not re-encode")
            except PacketError as error:
                print(f"FAIL {packet.hex()}: {error}")
                failures += 1
            checked += 1

    # A single flipped bit must always be caught by the CRC
    for _ in range(rounds):
        for table, packet in example_packets(generator):
            corrupt = bytearray(packet)
            corrupt[generator.randrange(1, len(corrupt))] ^= 1 << generator.randrange(8)
            try:
                decode(table, corrupt)
                print(f"FAIL corrupted {bytes(corrupt).hex()} was accepted")
                failures += 1
            except PacketError as error:
                if error.reason != PACKET_ERROR_CRC:
                    print(f"FAIL corrupted {bytes(corrupt).hex()}: reason {error.reason}")
                    failures += 1
            checked += 1

    print(f"host_link self-check: {checked} packets, {failures} failures")

    # Check each part's register map at the count that its design file sets
    for design in designs:
        try:
            num_correlators = design_correlators(design)
            value = capability(num_correlators)
        except (OSError, ValueError) as error:
            print(f"FAIL {error}")
            failures += 1
            continue
        print(f"{Path(design).name}: NUM_CORRELATORS {num_correlators}, CAPABILITY 0x{value:04X}")
        failures += check_registers(generator, num_correlators)
    return failures == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rounds", type=int, default=200)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--inject-error", action="store_true",
                        help="flip one bit on the wire of every round-trip packet")
    parser.add_argument("--decode", nargs="+", metavar="HEX",
                        help="decode report packets given in hex")
    parser.add_argument("--design", action="append", type=Path,
                        help="design file whose bench defines give NUM_CORRELATORS (default: every part)")
    arguments = parser.parse_args()

    # Decode packets given on the command line
    if arguments.decode:
        status = 0
        for text in arguments.decode:
            try:
                print(text, decode_report(bytes.fromhex(text)))
            except PacketError as error:
                print(text, "ERROR", error)
                status = 1
        return status

    designs = arguments.design or DESIGN_FILES
    return 0 if self_check(arguments.rounds, arguments.inject_error, arguments.seed, designs) else 1


if __name__ == "__main__":
    sys.exit(main())
