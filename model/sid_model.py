#!/usr/bin/env python3
import argparse
import sys
from dataclasses import dataclass, field

LANES = 8

# header fields (low bit, width)
DA = (0, 128)
SRH = [(128, 128), (256, 128), (384, 128)]
HANDLE = (512, 32)
SEGMENTS_LEFT = (544, 8)
HEADEND = (552, 1)
POLICY = (553, 6)
FLOW_LABEL = (559, 20)
RESERVED = (579, 61)

# result fields beyond the header
ADJACENCY = (640, 20)
VRF = (660, 16)
BEHAVIOR = (676, 4)
DROP_CODE = (680, 4)
STEPS = (684, 5)

HEADER_BITS = 640
RESULT_BITS = 704

NONE = 0
NO_SID = 1
END_OF_PATH = 2
NO_ENTRY = 3
EMPTY_POLICY = 4
ADMIN = 5
BAD_BEHAVIOR = 6
DROP_NAMES = ["NONE", "NO_SID", "END_OF_PATH", "NO_ENTRY", "EMPTY_POLICY", "ADMIN", "BAD_BEHAVIOR"]

FORWARD = 0
DECAP = 1
LOCAL = 2
DROP = 3
BEHAVIOR_NAMES = ["FORWARD", "DECAP", "LOCAL", "DROP"]

ROOT = 0
NODE = 1
FUNCTION = 2
POLICY_TABLE = 3
LANE_REGISTERS = 4
COUNTERS = 5
TABLE_WORDS = {ROOT: 256, NODE: 256, FUNCTION: 256, POLICY_TABLE: 64, LANE_REGISTERS: 1, COUNTERS: 4}
TABLE_PARTS = {ROOT: 1, NODE: 2, FUNCTION: 1, POLICY_TABLE: 4, LANE_REGISTERS: 1, COUNTERS: 1}

MASK16 = 0xFFFF
MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1
MASK128 = (1 << 128) - 1


def get(word, position):
    low, width = position
    return (word >> low) & ((1 << width) - 1)


def put(word, position, value):
    low, width = position
    mask = ((1 << width) - 1) << low
    return (word & ~mask) | ((value << low) & mask)


def make_header(da, srh=(0, 0, 0), handle=0, segments_left=0, headend=0, policy=0,
                flow_label=0, reserved=0):
    word = 0
    word = put(word, DA, da)
    for entry, value in zip(SRH, srh):
        word = put(word, entry, value)
    word = put(word, HANDLE, handle)
    word = put(word, SEGMENTS_LEFT, segments_left)
    word = put(word, HEADEND, headend)
    word = put(word, POLICY, policy)
    word = put(word, FLOW_LABEL, flow_label)
    word = put(word, RESERVED, reserved)
    return word


def make_carrier(block, usids):
    if len(usids) > 6:
        raise ValueError("a container holds six uSIDs")
    carrier = (block & MASK32) << 96
    for slot, usid in enumerate(usids):
        carrier |= (usid & MASK16) << (80 - 16 * slot)
    return carrier


def make_leaf(valid, shift, final, index, ignored=0):
    return (valid << 15) | (shift << 14) | (final << 13) | ((ignored & 0x1F) << 8) | (index & 0xFF)


def make_root(leaf=0, node=None, unused=0):
    word = (unused & ((1 << 44) - 1)) << 20
    if node is None:
        return word | (leaf & MASK16)
    return word | (1 << 19) | ((node & 7) << 16) | (leaf & MASK16)


def make_function(behavior, adjacency=0, vrf=0, unused=0):
    return ((unused & ((1 << 24) - 1)) << 40) | ((vrf & MASK16) << 24) | ((adjacency & 0xFFFFF) << 4) | (behavior & 0xF)


def make_policy(block, usids):
    if len(usids) > 14:
        raise ValueError("a policy holds 14 uSIDs")
    word = (block & MASK32) << 224
    for k, usid in enumerate(usids):
        word |= (usid & MASK16) << (208 - 16 * k)
    return word


def flow_hash(header):
    da = get(header, DA)
    flow_label = get(header, FLOW_LABEL)
    h = 0
    for slice_index in range(8):
        h ^= (da >> (16 * slice_index)) & MASK16
    h ^= flow_label & MASK16
    h ^= flow_label >> 16
    return h


def lane_of(header, lanes=LANES):
    return (flow_hash(header) * lanes) >> 16


class UnwrittenWord(Exception):
    pass


@dataclass
class Tables:
    root: dict = field(default_factory=dict)
    node: dict = field(default_factory=dict)
    function: dict = field(default_factory=dict)
    policy: dict = field(default_factory=dict)
    block: int | None = None

    def store(self, table):
        return {ROOT: self.root, NODE: self.node, FUNCTION: self.function, POLICY_TABLE: self.policy}[table]

    def copy(self):
        return Tables(dict(self.root), dict(self.node), dict(self.function), dict(self.policy), self.block)

    def write_word(self, table, address, word):
        if table == LANE_REGISTERS:
            if address != 0:
                raise ValueError("the lane registers have one word")
            self.block = word & MASK32
            return
        if not 0 <= address < TABLE_WORDS[table]:
            raise ValueError(f"address {address} is beyond table {table}")
        self.store(table)[address] = word & ((1 << (64 * TABLE_PARTS[table])) - 1)

    def read_word(self, table, address, trace=None):
        if trace is not None:
            trace.append((table, address))
        if table == LANE_REGISTERS:
            if self.block is None:
                raise UnwrittenWord("locator block")
            return self.block
        words = self.store(table)
        if address not in words:
            raise UnwrittenWord(f"table {table} word {address}")
        return words[address]

    def parts(self):
        # (table, address, part, data) in the order a loader writes them
        result = []
        for table in (ROOT, NODE, FUNCTION, POLICY_TABLE):
            for address in sorted(self.store(table)):
                word = self.store(table)[address]
                for part in range(TABLE_PARTS[table]):
                    result.append((table, address, part, (word >> (64 * part)) & MASK64))
        if self.block is not None:
            result.append((LANE_REGISTERS, 0, 0, self.block))
        return result

    def subset(self, words):
        chosen = Tables()
        for table, address in words:
            if table == LANE_REGISTERS:
                chosen.block = self.block
            else:
                chosen.store(table)[address] = self.store(table)[address]
        return chosen

    def apply_parts(self, parts):
        for table, address, part, data in parts:
            if table == LANE_REGISTERS:
                self.block = data & MASK32
                continue
            words = self.store(table)
            word = words.get(address, 0)
            mask = MASK64 << (64 * part)
            words[address] = (word & ~mask) | ((data & MASK64) << (64 * part))


@dataclass
class Resolution:
    result: int
    steps: int
    drop: int
    behavior: int
    lane: int
    reads: list


def pack_policy(header, word):
    block = word >> 224
    usids = []
    for k in range(14):
        usid = (word >> (208 - 16 * k)) & MASK16
        if usid == 0:
            break
        usids.append(usid)
    count = len(usids)
    if count == 0:
        return header, False
    padded = usids + [0] * (18 - count)
    containers = [make_carrier(block, padded[6 * j:6 * j + 6]) for j in range(3)]
    if count <= 6:
        da, srh, segments_left = containers[0], (containers[0], 0, 0), 0
    elif count <= 12:
        da, srh, segments_left = containers[0], (containers[1], containers[0], 0), 1
    else:
        da, srh, segments_left = containers[0], (containers[2], containers[1], containers[0]), 2
    header = put(header, DA, da)
    for entry, value in zip(SRH, srh):
        header = put(header, entry, value)
    header = put(header, SEGMENTS_LEFT, segments_left)
    return header, True


def lookup_leaf(tables, usid, trace):
    root = tables.read_word(ROOT, usid >> 8, trace)
    if not (root >> 19) & 1:
        return root & MASK16
    node_address = (((root >> 16) & 7) << 5) | ((usid >> 3) & 0x1F)
    node = tables.read_word(NODE, node_address, trace)
    return (node >> (16 * (usid & 7))) & MASK16


def finish(header, steps, drop, behavior=0, adjacency=0, vrf=0):
    result = header & ((1 << HEADER_BITS) - 1)
    result = put(result, ADJACENCY, adjacency)
    result = put(result, VRF, vrf)
    result = put(result, BEHAVIOR, behavior)
    result = put(result, DROP_CODE, drop)
    result = put(result, STEPS, steps)
    return result


def function_result(header, steps, tables, index, trace):
    entry = tables.read_word(FUNCTION, index, trace)
    behavior = entry & 0xF
    adjacency = (entry >> 4) & 0xFFFFF
    vrf = (entry >> 24) & MASK16
    if behavior == DROP:
        return finish(header, steps, ADMIN, behavior)
    if behavior > DROP:
        return finish(header, steps, BAD_BEHAVIOR, behavior)
    return finish(header, steps, NONE, behavior, adjacency, vrf)


def resolve(header, tables, lanes=LANES):
    trace = []
    lane = lane_of(header, lanes)
    result = resolve_header(header, tables, trace)
    return Resolution(result, get(result, STEPS), get(result, DROP_CODE), get(result, BEHAVIOR), lane, trace)


def resolve_header(header, tables, trace):
    steps = 0
    if get(header, HEADEND):
        word = tables.read_word(POLICY_TABLE, get(header, POLICY), trace)
        header, packed = pack_policy(header, word)
        if not packed:
            return finish(header, steps, EMPTY_POLICY)

    block = tables.read_word(LANE_REGISTERS, 0, trace)
    while True:
        steps += 1
        da = get(header, DA)
        usid = (da >> 80) & MASK16

        if da >> 96 != block:
            return function_result(header, steps, tables, 0, trace)

        leaf = lookup_leaf(tables, usid, trace)
        valid = (leaf >> 15) & 1
        shift = (leaf >> 14) & 1
        final = (leaf >> 13) & 1
        if not valid or not (shift or final):
            return finish(header, steps, NO_SID)

        if shift:
            da = (da & (MASK32 << 96)) | ((da << 16) & ((1 << 96) - 1))
            header = put(header, DA, da)
            if (da >> 80) & MASK16 == 0:
                segments_left = get(header, SEGMENTS_LEFT)
                if segments_left == 0:
                    return finish(header, steps, END_OF_PATH)
                if segments_left > 3:
                    return finish(header, steps, NO_ENTRY)
                segments_left -= 1
                header = put(header, SEGMENTS_LEFT, segments_left)
                header = put(header, DA, get(header, SRH[segments_left]))
            if not final:
                continue

        return function_result(header, steps, tables, leaf & 0xFF, trace)


# files shared with the testbench

def read_hex_lines(path):
    values = []
    with open(path) as stream:
        for line in stream:
            text = line.split("//", 1)[0].strip()
            if text and not text.startswith("@"):
                values.append(int(text, 16))
    return values


def encode_part(table, address, part, data):
    return (table << 76) | (part << 72) | (address << 64) | (data & MASK64)


def decode_part(value):
    return (value >> 76) & 0xF, (value >> 72) & 0xF, (value >> 64) & 0xFF, value & MASK64


def load_tables(path):
    tables = Tables()
    parts = []
    for value in read_hex_lines(path):
        table, part, address, data = decode_part(value)
        if table == 0xF:
            break
        parts.append((table, address, part, data))
    tables.apply_parts(parts)
    return tables


def describe(resolution):
    result = resolution.result
    da = get(result, DA)
    lines = [
        f"lane {resolution.lane}",
        f"steps {resolution.steps}",
        f"drop {DROP_NAMES[resolution.drop] if resolution.drop < len(DROP_NAMES) else resolution.drop}",
        f"behavior {resolution.behavior}",
        f"adjacency 0x{get(result, ADJACENCY):05x}",
        f"vrf 0x{get(result, VRF):04x}",
        f"da {da:032x}",
        f"segments_left {get(result, SEGMENTS_LEFT)}",
        f"result {result:0176x}",
    ]
    return "\n".join(lines)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Resolve one header against a table file.")
    parser.add_argument("tables", help="table write list (hex, as written by gen_cases.py)")
    parser.add_argument("header", help="640-bit header in hex")
    parser.add_argument("--lanes", type=int, default=LANES)
    args = parser.parse_args(argv)

    tables = load_tables(args.tables)
    header = int(args.header, 16)
    try:
        resolution = resolve(header, tables, args.lanes)
    except UnwrittenWord as error:
        print(f"lookup of an unwritten word: {error}", file=sys.stderr)
        return 1
    print(describe(resolution))
    return 0


if __name__ == "__main__":
    sys.exit(main())
