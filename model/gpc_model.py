#!/usr/bin/env python3
"""Reference model of Elsinore-GPC as seen at its ports."""

import argparse
import sys

MASK52 = (1 << 52) - 1
MASK64 = (1 << 64) - 1

# GPI values
GPI_NO_ACCESS = 0x0
GPI_ALL_ACCESS = 0xF
GPI_WORLD_BASE = 0x8

# Level-0 entry types
L0_BLOCK = 0b0001
L0_TABLE = 0b0011

WORLDS = ("secure", "non-secure", "root", "realm")

# Ring status codes
STATUS_OK = 0
STATUS_BUSY = 1
STATUS_RESET = 2
STATUS_NO_REGISTER = 3

REGISTERS = {
    0x00: "ID",
    0x01: "CTRL",
    0x02: "PPS",
    0x03: "GPT_BASE_LO",
    0x04: "GPT_BASE_HI",
    0x05: "FAULT_COUNT",
    0x06: "FAULT_LAST",
    0x08: "CHECK_COUNT0",
    0x09: "CHECK_COUNT1",
    0x0A: "CHECK_COUNT2",
    0x0B: "CHECK_COUNT3",
    0x0C: "WALK_COUNT",
    0x0D: "INV_COUNT",
}
ID_VALUE = 0x47504301


# Address fields

def granule(address):
    return (address >> 12) & ((1 << 40) - 1)


def line(address):
    return (address >> 19) & ((1 << 33) - 1)


def level0_index(address):
    return (address >> 30) & ((1 << 22) - 1)


def beat_of(address):
    return (address >> 17) & 3


# GPT decode

def gpi_allows(gpi, world):
    return gpi == GPI_ALL_ACCESS or gpi == GPI_WORLD_BASE + world


def decode_level0(entry):
    kind = entry & 0xF
    if kind == L0_BLOCK:
        return ("block", (entry >> 4) & 0xF)
    if kind == L0_TABLE:
        return ("table", entry & 0x000F_FFFF_FFFF_F000)
    return ("invalid", None)


def descriptor_gpi(descriptor, address):
    field = (address >> 12) & 0xF
    return (descriptor >> (4 * field)) & 0xF


def effective_pps(pps):
    if pps < 32 or pps > 52:
        return 52
    return pps


class Gpt:
    """A table image in 8-byte words, with words whose reads fail."""

    def __init__(self, base=0, pps=52, enable=True):
        self.base = base & 0x000F_FFFF_FFFF_F000
        self.pps = pps
        self.enable = enable
        self.words = {}
        self.errors = set()

    def read(self, address):
        return self.words.get(address & MASK52 & ~7, 0)

    def write(self, address, value):
        self.words[address & MASK52 & ~7] = value & MASK64

    def level0_address(self, address):
        return (self.base + level0_index(address) * 8) & MASK52

    def descriptor_address(self, table_base, address):
        return (table_base + ((address >> 16) & 0x3FFF) * 8) & MASK52

    def beat_failed(self, address):
        chunk = address & MASK52 & ~15
        return chunk in self.errors or (chunk + 8) in self.errors

    def verdict(self, address, world):
        """True for allow, False for fault."""
        if not self.enable:
            return True
        pps = effective_pps(self.pps)
        if pps < 52 and (address & MASK52) >> pps:
            return False
        entry_address = self.level0_address(address)
        if entry_address in self.errors:
            return False
        kind, value = decode_level0(self.read(entry_address))
        if kind == "invalid":
            return False
        if kind == "block":
            return gpi_allows(value, world)
        descriptor_address = self.descriptor_address(value, address)
        if self.beat_failed(descriptor_address):
            return False
        gpi = descriptor_gpi(self.read(descriptor_address), address)
        return gpi_allows(gpi, world)


# Register ring packets

def encode_request(hop, write, register, data=0):
    header = (int(write) << 6) | (hop & 0xF)
    return [header, register & 0xFF] + [(data >> (8 * i)) & 0xFF for i in range(4)]


def encode_response(write, status, register, data=0):
    header = 0x80 | (int(write) << 6) | ((status & 3) << 4)
    return [header, register & 0xFF] + [(data >> (8 * i)) & 0xFF for i in range(4)]


def decode_packet(flits):
    if len(flits) != 6:
        raise ValueError("a packet is six flits")
    header = flits[0]
    packet = {
        "response": bool(header & 0x80),
        "write": bool(header & 0x40),
        "register": flits[1],
        "data": sum(flits[2 + i] << (8 * i) for i in range(4)),
    }
    if packet["response"]:
        packet["status"] = (header >> 4) & 3
    else:
        packet["hop"] = header & 0xF
    return packet


def forward(flits):
    """What a node passes on for a packet that is not its own."""
    packet = decode_packet(flits)
    if packet["response"]:
        return list(flits)
    if packet["hop"] == 0:
        return None
    return [flits[0] - 1] + list(flits[1:])


# Invalidation ordering

def check_invalidation_order(events, verdict_at):
    """Checks a port trace against the acknowledgement rule.

    events is a time-ordered list of tuples:
      ("change",)                                 the table moves to the next version
      ("accept", time, channel, id, address, world)
      ("verdict", time, channel, id, allow)
      ("inv", time, base, last)                   invalidation accepted
      ("ack", time)                               acknowledgement taken
    verdict_at(address, world, version) gives the reference verdict.
    Returns a list of violations, empty when the trace is legal.
    """
    version = 0
    floor = 0
    pending = {}
    marked = set()
    invalidation = None
    problems = []
    for event in events:
        kind = event[0]
        if kind == "change":
            version += 1
        elif kind == "accept":
            _, time, channel, ident, address, world = event
            pending[(channel, ident)] = (time, address, world, floor)
        elif kind == "verdict":
            _, time, channel, ident, allow = event
            key = (channel, ident)
            if key not in pending:
                problems.append(f"verdict at {time} for {key} not in flight")
                continue
            accepted, address, world, lowest = pending.pop(key)
            marked.discard(key)
            choices = {verdict_at(address, world, v) for v in range(lowest, version + 1)}
            if allow not in choices:
                problems.append(f"verdict at {time} for {key} uses a table older than version {lowest}")
        elif kind == "inv":
            _, time, base, last = event
            invalidation = (time, base, last, version)
            if last >= base:
                for key, (accepted, address, world, lowest) in pending.items():
                    if accepted < time and base <= granule(address) <= last:
                        marked.add(key)
        elif kind == "ack":
            _, time = event
            if invalidation is None:
                problems.append(f"acknowledgement at {time} with no invalidation")
                continue
            for key in sorted(marked):
                problems.append(f"acknowledgement at {time} before the verdict of {key}")
            marked.clear()
            _, base, last, at_version = invalidation
            if last >= base:
                floor = at_version
            invalidation = None
    return problems


# Self-test

def self_test():
    failures = []

    def expect(name, got, wanted):
        if got != wanted:
            failures.append(f"{name}: got {got!r}, expected {wanted!r}")

    for world in range(4):
        expect(f"all access, world {world}", gpi_allows(0xF, world), True)
        expect(f"no access, world {world}", gpi_allows(0x0, world), False)
        for owner in range(4):
            expect(f"GPI {0x8 + owner:x}, world {world}", gpi_allows(0x8 + owner, world), owner == world)
    for reserved in (0x1, 0x2, 0x3, 0x4, 0x5, 0x6, 0x7, 0xC, 0xD, 0xE):
        expect(f"reserved GPI {reserved:x}", any(gpi_allows(reserved, w) for w in range(4)), False)

    expect("block entry", decode_level0(0x91), ("block", 0x9))
    expect("table entry", decode_level0(0x0000_0012_3456_7003), ("table", 0x0000_0012_3456_7000))
    expect("invalid entry", decode_level0(0x5), ("invalid", None))

    table = Gpt(base=0x4000_0000, pps=52)
    table.write(0x4000_0000 + 0 * 8, 0xF1)
    table.write(0x4000_0000 + 1 * 8, 0x1_0000_0003)
    table.write(0x4000_0000 + 2 * 8, 0x0)
    # Descriptor 3 of gigabyte 1: granule 5 realm only, granule 6 no access
    table.write(0x1_0000_0000 + 3 * 8, 0xFFFF_FFFF_F0BF_FFFF)
    expect("block allows", table.verdict(0x1234_5000, 2), True)
    expect("realm granule, realm", table.verdict((1 << 30) | (3 << 16) | (5 << 12), 3), True)
    expect("realm granule, root", table.verdict((1 << 30) | (3 << 16) | (5 << 12), 2), False)
    expect("no-access granule", table.verdict((1 << 30) | (3 << 16) | (6 << 12), 1), False)
    expect("invalid gigabyte", table.verdict(2 << 30, 0), False)
    table.pps = 32
    expect("above the protected size", table.verdict(1 << 32, 0), False)
    expect("below the protected size", table.verdict(0x5000, 0), True)
    table.pps = 20
    expect("protected size out of range", table.verdict((1 << 30) | (3 << 16) | (5 << 12), 3), True)
    table.pps = 52
    table.errors.add(0x1_0000_0000 + 2 * 8)
    expect("error beat, own descriptor", table.verdict((1 << 30) | (3 << 16) | (5 << 12), 3), False)
    table.write(0x1_0000_0000 + 4 * 8, MASK64)
    expect("error beat, next beat", table.verdict((1 << 30) | (4 << 16), 3), True)
    table.errors.clear()
    table.errors.add(0x4000_0000 + 1 * 8)
    expect("level-0 error", table.verdict((1 << 30) | (3 << 16) | (5 << 12), 3), False)
    table.enable = False
    expect("disabled unit", table.verdict(2 << 30, 0), True)

    request = encode_request(3, True, 0x02, 0x1234_5678)
    expect("request flits", request, [0x43, 0x02, 0x78, 0x56, 0x34, 0x12])
    expect("forward decrements hop", forward(request)[0], 0x42)
    expect("own request is not forwarded", forward(encode_request(0, False, 1)), None)
    response = encode_response(False, STATUS_BUSY, 0x01)
    expect("response header", response[0], 0x90)
    expect("response passes unchanged", forward(response), response)
    expect("decode", decode_packet(request)["data"], 0x1234_5678)

    def two_versions(address, world, version):
        return version == 0

    good = [
        ("accept", 1, 0, 7, 0x5000, 0),
        ("change",),
        ("inv", 2, 0x5, 0x5),
        ("verdict", 3, 0, 7, True),
        ("ack", 4),
        ("accept", 5, 0, 8, 0x5000, 0),
        ("verdict", 9, 0, 8, False),
    ]
    expect("legal trace", check_invalidation_order(good, two_versions), [])
    early_ack = [good[0], good[1], good[2], ("ack", 3), ("verdict", 4, 0, 7, True)]
    expect("early acknowledgement", len(check_invalidation_order(early_ack, two_versions)), 1)
    stale = good[:6] + [("verdict", 9, 0, 8, True)]
    expect("stale verdict", len(check_invalidation_order(stale, two_versions)), 1)

    for failure in failures:
        print("FAIL", failure)
    print(f"self-test: {len(failures)} failures")
    return not failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        sys.exit(0 if self_test() else 1)
    parser.print_help()


if __name__ == "__main__":
    main()
