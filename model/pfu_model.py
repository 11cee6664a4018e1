#!/usr/bin/env python3
# ==========================================================================
# pfu_model.py  Reference model of the pfu fault table and drain
# ==========================================================================

import argparse
import os
import random
import sys

MASK50 = (1 << 50) - 1
COUNT_MAX = 4095
WAYS = 4
SETS = 256

HASH_MULT_RESET = 0x278DDE6E5FD29
HASH_MULT_ALT = 0x1B3C5A7E92D4B

# Even bits 2 to 48 of the reset value flipped, so every Booth digit but the
# lowest changes its one-times select.
HASH_MULT_THIRD = 0x32D88B3B0A87D

STATUS_OK = 0
STATUS_REFUSED = 1
STATUS_RESET = 2
STATUS_DECODE = 3

REGISTERS = {
    0x00: ("CTRL", "core", "rw", 0),
    0x01: ("STATUS", "core", "w1c", 0),
    0x02: ("HASH_MULT", "core", "rw", HASH_MULT_RESET),
    0x10: ("RING_SIZE", "hub", "rw", 4096),
    0x11: ("RING_PRODUCER", "hub", "ro", 0),
    0x12: ("RING_CONSUMER", "hub", "rw", 0),
    0x13: ("LINK_CREDITS", "hub", "ro", 0),
}


# --------------------------------------------------------------------------
# Hash and tile choice
# --------------------------------------------------------------------------

def effective_mult(mult):
    return (mult & MASK50) | 1


def hash_place(tile, mult):
    product = (tile * effective_mult(mult)) & MASK50
    return (product >> 49) & 1, (product >> 41) & 0xFF


def inverse(mult):
    return pow(effective_mult(mult), -1, 1 << 50)


def tile_for(half, set_index, serial, mult):
    # The product is chosen first, so the tile lands exactly on (half, set).
    product = (half << 49) | (set_index << 41) | (serial & ((1 << 41) - 1))
    return (product * inverse(mult)) & MASK50


def tile_with_level(half, set_index, level, mult, start):
    serial = start
    while True:
        tile = tile_for(half, set_index, serial, mult)
        if (tile >> 46) == level:
            return tile, serial + 1
        serial += 1


def level_of(tile):
    return (tile >> 46) & 0xF


# --------------------------------------------------------------------------
# Fault table
# --------------------------------------------------------------------------

class Entry:
    def __init__(self, tile=0, count=0, valid=False, staged=False):
        self.tile = tile
        self.count = count
        self.valid = valid
        self.staged = staged


class Table:
    def __init__(self, mult=HASH_MULT_RESET, respin=False):
        self.mult = mult
        self.respin = respin
        self.ways = [[[Entry() for _ in range(WAYS)] for _ in range(SETS)] for _ in range(2)]
        self.count_saturated = False
        self.record_dropped = False

    def record(self, tile, multiplicity):
        half, set_index = hash_place(tile, self.mult)
        ways = self.ways[half][set_index]
        for entry in ways:
            if entry.valid and entry.tile == tile:
                entry.count = min(entry.count + multiplicity, COUNT_MAX)
                if entry.count == COUNT_MAX:
                    self.count_saturated = True
                return
        candidates = [w for w in range(WAYS) if not ways[w].valid]
        if not candidates:
            candidates = list(range(WAYS))
            if self.respin:
                candidates = [w for w in candidates if not ways[w].staged]
                if not candidates:
                    self.record_dropped = True
                    return
            lowest = min(ways[w].count for w in candidates)
            candidates = [w for w in candidates if ways[w].count == lowest]
        way = candidates[0]
        ways[way] = Entry(tile, multiplicity, True, False)
        if multiplicity == COUNT_MAX:
            self.count_saturated = True

    def group(self, records):
        # same-cycle merge into the lowest port, then each half in port order
        merged = []
        for record in records:
            if record is None:
                continue
            tile = record & MASK50
            for item in merged:
                if item[0] == tile:
                    item[1] += 1
                    break
            else:
                merged.append([tile, 1])
        for tile, multiplicity in merged:
            self.record(tile, multiplicity)

    def visit(self, half, set_index, limit=WAYS):
        handed = []
        for way, entry in enumerate(self.ways[half][set_index]):
            if not entry.valid:
                continue
            if entry.staged and entry.count == 0:
                entry.valid = False
                continue
            if len(handed) >= limit:
                continue
            handed.append((entry.tile, entry.count, half, set_index, way))
            entry.staged = True
            entry.count = 0
        return handed

    def invalidate(self):
        for half in range(2):
            for set_index in range(SETS):
                self.ways[half][set_index] = [Entry() for _ in range(WAYS)]

    def pending(self, places):
        found = []
        for half, set_index in places:
            for way, entry in enumerate(self.ways[half][set_index]):
                if entry.valid and entry.count > 0:
                    found.append((entry.tile, entry.count, half, set_index, way))
        return found


def priority(descriptor):
    return (level_of(descriptor[0]), descriptor[1])


def rank_pass(entries):
    # stable sort keeps arrival order among equal priorities
    return sorted(entries, key=priority, reverse=True)


def drain(table, depth):
    # Walks from set 0 of both halves, lane 0 first, and returns passes.
    passes = []
    ranker = []
    cursor = 0
    visited = 0
    while True:
        for half in range(2):
            ranker.extend(table.visit(half, cursor, depth - len(ranker)))
        cursor = (cursor + 1) % SETS
        visited += 1
        if len(ranker) >= depth or visited == SETS:
            if ranker:
                passes.append(rank_pass(ranker))
                ranker = []
            elif visited == SETS:
                return passes
            visited = 0


# --------------------------------------------------------------------------
# Descriptor and configuration
# --------------------------------------------------------------------------

def descriptor(entry, pass_number, rank, producer, timestamp):
    tile, count, half, set_index, way = entry
    value = tile & MASK50
    value |= (count & 0xFFF) << 50
    value |= half << 62
    value |= set_index << 63
    value |= way << 71
    value |= (pass_number & 0xFFFF) << 73
    value |= (rank & 0x3F) << 89
    value |= ((producer >> 12) & 1) << 95
    value |= (timestamp & 0xFFFFFFFF) << 96
    return value


class Config:
    def __init__(self):
        self.enable = 0
        self.status = 0
        self.mult = HASH_MULT_RESET
        self.ring_size = 4096
        self.producer = 0
        self.consumer = 0
        self.credits = 0
        self.core_in_reset = False
        self.ring_open = False

    def hub_reset(self):
        self.ring_size = 4096
        self.producer = 0
        self.consumer = 0
        self.credits = 0
        self.ring_open = False

    def may_send_descriptor(self):
        return self.ring_open and not self.ring_full()

    def ring_used(self):
        if (self.producer >> 12) == (self.consumer >> 12):
            return (self.producer & 0xFFF) - (self.consumer & 0xFFF)
        return self.ring_size - (self.consumer & 0xFFF) + (self.producer & 0xFFF)

    def ring_full(self):
        return self.ring_used() >= self.ring_size

    def send_descriptor(self):
        index = self.producer & 0xFFF
        wrap = self.producer >> 12
        index += 1
        if index >= self.ring_size:
            index = 0
            wrap ^= 1
        self.producer = (wrap << 12) | index

    def access(self, opcode, address, data=0):
        """Returns (status, read data) and applies a write."""
        if opcode not in (1, 2) or address not in REGISTERS:
            return STATUS_DECODE, 0
        name, domain, access, _ = REGISTERS[address]
        if domain == "core" and self.core_in_reset:
            return STATUS_RESET, 0
        if opcode == 1:
            value = {
                "CTRL": self.enable,
                "STATUS": self.status,
                "HASH_MULT": self.mult,
                "RING_SIZE": self.ring_size,
                "RING_PRODUCER": self.producer,
                "RING_CONSUMER": self.consumer,
                "LINK_CREDITS": self.credits,
            }[name]
            return STATUS_OK, value
        if access == "ro":
            return STATUS_DECODE, 0
        if name == "CTRL":
            invalidate = (data >> 1) & 1
            if invalidate and (self.enable or data & 1):
                return STATUS_REFUSED, 0
            self.enable = data & 1
        elif name == "STATUS":
            self.status &= ~data & 0x3
        elif name == "HASH_MULT":
            if self.enable:
                return STATUS_REFUSED, 0
            self.mult = effective_mult(data)
        elif name == "RING_SIZE":
            size = data & 0x1FFF
            if size == 0 or size > 4096 or self.producer != self.consumer:
                return STATUS_REFUSED, 0
            self.ring_size = size
            self.producer = 0
            self.consumer = 0
            self.ring_open = True
        elif name == "RING_CONSUMER":
            if (data & 0xFFF) >= self.ring_size:
                return STATUS_REFUSED, 0
            self.consumer = data & 0x1FFF
        return STATUS_OK, 0


# --------------------------------------------------------------------------
# Directed scenarios for the bench (walker held, so the table is exact)
# --------------------------------------------------------------------------

def reserved(rng, tile):
    return (rng.getrandbits(14) << 50) | tile


def scenarios(mult):
    rng = random.Random(5)
    serial = [1 << 30]

    def tile(half, set_index):
        serial[0] += 1
        return tile_for(half, set_index, serial[0], mult)

    def rec(value):
        return None if value is None else reserved(rng, value)

    result = []

    # merge: same-cycle duplicates, reserved bits differing
    a, b, c, d = (tile(0, 0x31) for _ in range(4))
    e, f = tile(1, 0x12), tile(1, 0x12)
    groups = [
        (1, [a, a, b, a]),
        (1, [c, c, c, c]),
        (1, [a, b, b, d]),
        (1, [e, a, e, f]),
        (1, [None, f, None, e]),
    ]
    # a merged pair evicts once, where unmerged records would evict twice
    p = [tile(1, 0x19) for _ in range(4)]
    x, y = tile(1, 0x19), tile(1, 0x19)
    groups += [
        (3, [p[0], p[1], p[2], p[3]]),
        (1, [x, y, x, None]),
    ]
    result.append(("merge", groups, [(0, 0x31), (1, 0x12), (1, 0x19)]))

    # back-to-back records to one set: hit, miss, evict, same tile
    t = [tile(1, 0x07) for _ in range(8)]
    groups = [
        (1, [t[0], None, None, None]),
        (1, [None, t[0], None, None]),
        (1, [t[1], None, t[2], None]),
        (1, [None, None, None, t[3]]),
        (1, [t[0], t[1], t[2], t[3]]),
        (1, [t[4], None, None, None]),
        (1, [t[0], t[4], t[5], t[0]]),
        (1, [t[1], t[6], None, t[6]]),
        (1, [t[7], t[7], t[7], t[0]]),
        (2, [t[3], None, None, None]),
        (1, [t[4], t[5], t[6], t[7]]),
    ]
    result.append(("forward", groups, [(1, 0x07)]))

    # eviction order: lowest count, then lowest way
    t = [tile(0, 0x1C) for _ in range(7)]
    groups = [
        (3, [t[0], None, None, None]),
        (1, [None, t[1], None, None]),
        (2, [None, None, t[2], None]),
        (5, [None, None, None, t[3]]),
        (1, [t[4], None, None, None]),
        (2, [None, t[1], None, None]),
        (1, [None, None, t[5], None]),
        (1, [t[6], None, None, t[0]]),
    ]
    result.append(("evict", groups, [(0, 0x1C)]))

    # ranker ties: one level, equal counts
    level = 9
    start = 1 << 32
    tied = []
    for _ in range(4):
        found, start = tile_with_level(1, 0x2A, level, mult, start)
        tied.append(found)
    groups = [(1, [tied[3], tied[2], tied[1], tied[0]]), (1, [tied[0], tied[1], tied[2], tied[3]])]
    result.append(("ties", groups, [(1, 0x2A)]))

    # saturation: below, exact, above
    below, exact, above = tile(0, 0x05), tile(1, 0x06), tile(0, 0x08)
    result.append(("sat_below", [(1023, [below] * 4), (1, [below, below, None, None])], [(0, 0x05)]))
    result.append(("sat_exact", [(1023, [exact] * 4), (1, [exact, exact, exact, None])], [(1, 0x06)]))
    result.append(("sat_over", [(1025, [above] * 4)], [(0, 0x08)]))

    # invalidate: counts before the sweep are lost
    lost = tile(0, 0x22)
    result.append(("inval_before", [(3, [None, lost, None, None])], [(0, 0x22)]))
    result.append(("inval_after", [(2, [None, None, lost, None])], [(0, 0x22)]))

    encoded = []
    for name, groups, places in scenarios_records(result, rec):
        encoded.append((name, groups, places))
    return encoded


def scenarios_records(result, rec):
    for name, groups, places in result:
        yield name, [(repeat, [rec(v) for v in values]) for repeat, values in groups], places


def expectations(encoded, mult):
    expected = []
    flags = {}
    table = Table(mult)
    for name, groups, places in encoded:
        if name == "inval_after":
            table.invalidate()
        for repeat, records in groups:
            for _ in range(repeat):
                table.group(records)
        flags[name] = table.count_saturated
        table.count_saturated = False
        if name == "inval_before":
            continue
        for tile, count, half, set_index, way in table.pending(places):
            expected.append((name, tile, count, half, set_index, way))
        for half, set_index in places:
            table.visit(half, set_index)
    return expected, flags


# --------------------------------------------------------------------------
# Bench data
# --------------------------------------------------------------------------

def sv_hex(value, width):
    return "%d'h%0*X" % (width, (width + 3) // 4, value)


def write_tb_data(path):
    rng = random.Random(11)
    encoded = scenarios(HASH_MULT_RESET)
    expected, flags = expectations(encoded, HASH_MULT_RESET)

    lines = []
    lines.append("// " + "=" * 74)
    lines.append("// pfu_tb_data.svh  Bench constants written by model/pfu_model.py")
    lines.append("// " + "=" * 74)
    lines.append("// Regenerate with: python3 model/pfu_model.py --write-tb-data")
    lines.append("")
    lines.append("localparam logic [49:0] HASH_MULT_RESET = %s;" % sv_hex(HASH_MULT_RESET, 50))
    lines.append("localparam logic [49:0] HASH_MULT_ALT   = %s;" % sv_hex(HASH_MULT_ALT, 50))
    lines.append("localparam logic [49:0] HASH_MULT_THIRD = %s;" % sv_hex(HASH_MULT_THIRD, 50))
    lines.append("localparam logic [49:0] MULT_INV_RESET  = %s;" % sv_hex(inverse(HASH_MULT_RESET), 50))
    lines.append("localparam logic [49:0] MULT_INV_ALT    = %s;" % sv_hex(inverse(HASH_MULT_ALT), 50))
    lines.append("localparam logic [49:0] MULT_INV_THIRD  = %s;" % sv_hex(inverse(HASH_MULT_THIRD), 50))
    lines.append("")

    vectors = []
    for index in range(16):
        mult = [HASH_MULT_RESET, HASH_MULT_ALT, HASH_MULT_THIRD][index % 3]
        tile = rng.getrandbits(50)
        if index == 0:
            tile = MASK50
        half, set_index = hash_place(tile, mult)
        vectors.append((tile, mult, (half << 8) | set_index))
    lines.append("// hash vectors: tile, multiplier, {half, set}")
    lines.append("localparam int HASH_VECTORS = %d;" % len(vectors))
    lines.append("localparam logic [49:0] HASH_VECTOR_TILE [%d] = '{%s};" % (
        len(vectors), ", ".join(sv_hex(v[0], 50) for v in vectors)))
    lines.append("localparam logic [49:0] HASH_VECTOR_MULT [%d] = '{%s};" % (
        len(vectors), ", ".join(sv_hex(v[1], 50) for v in vectors)))
    lines.append("localparam logic [8:0] HASH_VECTOR_PLACE [%d] = '{%s};" % (
        len(vectors), ", ".join(sv_hex(v[2], 9) for v in vectors)))
    lines.append("")

    names = [name for name, _, _ in encoded]
    groups = []
    starts = []
    for name, group_list, _ in encoded:
        starts.append(len(groups))
        groups.extend(group_list)
    starts.append(len(groups))

    lines.append("// directed scenarios, replayed with the walker held")
    for index, name in enumerate(names):
        lines.append("localparam int SCENARIO_%-12s = %d;" % (name.upper(), index))
    lines.append("localparam int SCENARIOS = %d;" % len(names))
    lines.append("localparam int SCENARIO_FIRST [%d] = '{%s};" % (len(starts), ", ".join(str(s) for s in starts)))
    lines.append("localparam bit SCENARIO_SATURATES [%d] = '{%s};" % (
        len(names), ", ".join("1'b1" if flags[n] else "1'b0" for n in names)))
    lines.append("localparam int GROUPS = %d;" % len(groups))
    lines.append("localparam int GROUP_REPEAT [%d] = '{%s};" % (len(groups), ", ".join(str(g[0]) for g in groups)))
    valid = []
    records = []
    for _, values in groups:
        mask = 0
        for port, value in enumerate(values):
            if value is not None:
                mask |= 1 << port
        valid.append(mask)
        records.append("'{%s}" % ", ".join(sv_hex(0 if v is None else v, 64) for v in values))
    lines.append("localparam logic [3:0] GROUP_VALID [%d] = '{%s};" % (len(groups), ", ".join(sv_hex(v, 4) for v in valid)))
    lines.append("localparam logic [63:0] GROUP_RECORD [%d][4] = '{" % len(groups))
    lines.append(",\n".join("  " + r for r in records))
    lines.append("};")
    lines.append("")

    lines.append("// expected reports: scenario, tile, count, half, set, way")
    lines.append("localparam int EXPECTED = %d;" % len(expected))
    lines.append("localparam int EXPECTED_SCENARIO [%d] = '{%s};" % (
        len(expected), ", ".join(str(names.index(e[0])) for e in expected)))
    lines.append("localparam logic [49:0] EXPECTED_TILE [%d] = '{%s};" % (
        len(expected), ", ".join(sv_hex(e[1], 50) for e in expected)))
    lines.append("localparam logic [11:0] EXPECTED_COUNT [%d] = '{%s};" % (
        len(expected), ", ".join(sv_hex(e[2], 12) for e in expected)))
    lines.append("localparam logic [10:0] EXPECTED_PLACE [%d] = '{%s};" % (
        len(expected), ", ".join(sv_hex((e[3] << 10) | (e[4] << 2) | e[5], 11) for e in expected)))
    lines.append("")

    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# --------------------------------------------------------------------------
# Self-check
# --------------------------------------------------------------------------

def self_check():
    for mult in (HASH_MULT_RESET, HASH_MULT_ALT, HASH_MULT_THIRD):
        for half in range(2):
            for set_index in (0, 1, 0x80, 0xFF):
                tile = tile_for(half, set_index, 12345, mult)
                assert hash_place(tile, mult) == (half, set_index)
    table = Table()
    tiles = [tile_for(0, 3, j, HASH_MULT_RESET) for j in range(6)]
    for tile in tiles[:4]:
        table.record(tile, 1)
    table.record(tiles[0], 2)
    table.record(tiles[4], 1)
    assert table.ways[0][3][1].tile == tiles[4]
    passes = drain(table, 32)
    assert sum(len(p) for p in passes) == 4
    assert passes[0][0][0] in tiles
    respin = Table(respin=True)
    for tile in tiles[:4]:
        respin.record(tile, 1)
    respin.visit(0, 3)
    respin.record(tiles[5], 1)
    assert respin.record_dropped
    config = Config()
    assert config.access(1, 0x02) == (STATUS_OK, HASH_MULT_RESET)
    assert config.access(2, 0x02, 6) == (STATUS_OK, 0) and config.mult == 7
    assert config.access(2, 0x00, 1) == (STATUS_OK, 0)
    assert config.access(2, 0x02, 5)[0] == STATUS_REFUSED
    assert config.access(2, 0x00, 3)[0] == STATUS_REFUSED
    assert config.access(2, 0x11, 0)[0] == STATUS_DECODE
    assert config.access(3, 0x00)[0] == STATUS_DECODE
    assert not config.may_send_descriptor()
    assert config.access(2, 0x10, 5) == (STATUS_OK, 0)
    for _ in range(5):
        assert config.may_send_descriptor()
        config.send_descriptor()
    assert config.ring_full() and config.producer == 1 << 12
    assert config.access(2, 0x10, 8)[0] == STATUS_REFUSED
    assert config.access(2, 0x12, 5)[0] == STATUS_REFUSED
    assert config.access(2, 0x12, 1 << 12) == (STATUS_OK, 0)
    assert config.access(2, 0x10, 50) == (STATUS_OK, 0)
    assert config.producer == 0 and config.consumer == 0 and config.ring_size == 50
    config.hub_reset()
    assert not config.may_send_descriptor() and config.ring_size == 4096
    config.core_in_reset = True
    assert config.access(1, 0x00)[0] == STATUS_RESET
    word = descriptor((tiles[0], 3, 0, 3, 2), 7, 1, 1 << 12, 99)
    assert word & MASK50 == tiles[0] and (word >> 95) & 1 == 1 and word >> 96 == 99
    return True


def main():
    parser = argparse.ArgumentParser(description="pfu reference model")
    parser.add_argument("--write-tb-data", action="store_true")
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    if args.check or not args.write_tb_data:
        self_check()
        print("model self-check passed")
    if args.write_tb_data:
        path = os.path.join(root, "tb", "pfu_tb_data.svh")
        write_tb_data(path)
        print("wrote %s" % os.path.relpath(path, root))
    return 0


if __name__ == "__main__":
    sys.exit(main())
