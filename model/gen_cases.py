#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sid_model as m  # noqa: E402

COMMAND = "python3 model/gen_cases.py"
BLOCK = 0x20010DB8
FOREIGN_BLOCK = 0x20010DB9

# set numbers in sizes.hex, read by the testbench
SETS = ["directed", "latency", "lanes", "random", "workload", "update_policy", "update_node", "spread", "alias"]


def leaf_un(index=0x5A, ignored=0):
    return m.make_leaf(1, 1, 0, index, ignored)


def leaf_final(index, ignored=0):
    return m.make_leaf(1, 0, 1, index, ignored)


def leaf_ua(index, ignored=0):
    return m.make_leaf(1, 1, 1, index, ignored)


def base_tables():
    tables = m.Tables()
    tables.block = BLOCK

    # roots: direct leaves, and nodes 1, 2 and 7
    root = tables.root
    root[0x00] = m.make_root(leaf_final(9), unused=0xABCDE12345)
    root[0xE1] = m.make_root(leaf_un(0x5A, 0x15), unused=0xFFFFFFFFFFF)
    root[0xE2] = m.make_root(leaf_final(1))
    root[0xE3] = m.make_root(leaf_ua(2))
    root[0xE4] = m.make_root(leaf_final(12), node=1, unused=0x123)
    root[0xE5] = m.make_root(0, node=7)
    root[0xE6] = m.make_root(m.make_leaf(1, 0, 0, 1))
    root[0xE7] = m.make_root(m.make_leaf(0, 1, 1, 1))
    root[0xE8] = m.make_root(0, node=2)
    root[0xFF] = m.make_root(leaf_final(12))

    # node words, eight leaves each
    def node_word(leaves):
        word = 0
        for i, leaf in enumerate(leaves):
            word |= leaf << (16 * i)
        return word

    tables.node[0x20] = node_word([
        leaf_un(0x77), leaf_final(3), leaf_final(4), leaf_final(5),
        leaf_final(6), leaf_final(7), m.make_leaf(0, 1, 0, 1), m.make_leaf(1, 0, 0, 3)])
    tables.node[0x21] = node_word([
        leaf_ua(8), leaf_final(255), leaf_un(0, 0x1F), leaf_final(10),
        leaf_final(1, 0x0A), leaf_ua(11), leaf_final(2), leaf_un(0xFF)])
    tables.node[0xFF] = node_word([
        leaf_un(1), leaf_final(11), leaf_ua(1), leaf_final(4),
        leaf_final(3, 0x11), leaf_un(2), leaf_final(8), leaf_final(255)])
    tables.node[0x40] = node_word([
        leaf_final(1), leaf_un(3), leaf_final(3), leaf_ua(4),
        leaf_final(8), leaf_final(11), leaf_un(9), leaf_final(2)])

    # functions
    function = tables.function
    function[0] = m.make_function(m.FORWARD, 0x12345, 0x0000, unused=0xFFFFFF)
    function[1] = m.make_function(m.FORWARD, 0x00101, 0x0011)
    function[2] = m.make_function(m.FORWARD, 0x00202, 0x0022, unused=0x5A5A5A)
    function[3] = m.make_function(m.DECAP, 0x00303, 0x0303)
    function[4] = m.make_function(m.LOCAL, 0x00404, 0x0404)
    function[5] = m.make_function(m.DROP, 0xFFFFF, 0xFFFF)
    function[6] = m.make_function(7, 0x00606, 0x0606)
    function[7] = m.make_function(15, 0xFFFFF, 0xFFFF)
    function[8] = m.make_function(m.FORWARD, 0x00808, 0x0808)
    function[9] = m.make_function(m.LOCAL, 0x00909, 0x0909)
    function[10] = m.make_function(4, 0x00A0A, 0x0A0A)
    function[11] = m.make_function(m.DECAP, 0x00B0B, 0xB0B0)
    function[12] = m.make_function(m.FORWARD, 0xFFFFF, 0xFFFF, unused=0xFFFFFF)
    function[13] = m.make_function(m.LOCAL, 0x00D0D, 0x0D0D)
    function[14] = m.make_function(m.DECAP, 0x00E0E, 0x0E0E)
    function[255] = m.make_function(m.FORWARD, 0xABCDE, 0x1234)

    # policies
    un = [0xE100 + i for i in range(14)]
    policy = tables.policy
    policy[0] = m.make_policy(BLOCK, [0, 0xE111, 0xE200])
    policy[1] = m.make_policy(BLOCK, [0xE200])
    policy[2] = m.make_policy(BLOCK, un[:5] + [0xE201])
    policy[3] = m.make_policy(BLOCK, un[:6] + [0xE202])
    policy[4] = m.make_policy(BLOCK, un[:11] + [0xE401])
    policy[5] = m.make_policy(BLOCK, un[:12] + [0xE203])
    policy[6] = m.make_policy(BLOCK, un[:13] + [0xE409])
    policy[7] = m.make_policy(BLOCK, [0xE1AA, 0xE204, 0, 0xE1BB, 0xE205])
    policy[8] = m.make_policy(BLOCK, un[:6])
    policy[9] = m.make_policy(FOREIGN_BLOCK, [0xE200, 0xE201])
    policy[10] = m.make_policy(BLOCK, un[:5] + [0xE300, 0xE206])
    policy[20] = m.make_policy(BLOCK, un[:6] + [0xE207])
    policy[63] = m.make_policy(BLOCK, un[:4] + [0xE5F9])
    return tables


def update_tables(tables):
    # the words rewritten under traffic, and their new values
    new = tables.copy()
    un = [0xE120 + i for i in range(14)]
    new.policy[20] = m.make_policy(BLOCK, un[:12] + [0xE403])
    old_node = tables.node[0x40]
    leaves = [(old_node >> (16 * i)) & 0xFFFF for i in range(8)]
    leaves[0] = leaf_final(13)
    leaves[1] = leaf_final(14)
    leaves[2] = leaf_ua(1)
    leaves[3] = m.make_leaf(0, 1, 1, 4)
    word = 0
    for i, leaf in enumerate(leaves):
        word |= leaf << (16 * i)
    new.node[0x40] = word
    return new


class CaseSet:
    def __init__(self, name):
        self.name = name
        self.headers = []
        self.comments = []

    def add(self, header, comment=""):
        self.headers.append(header)
        self.comments.append(comment)


def carrier(*usids, block=BLOCK):
    return m.make_carrier(block, list(usids))


def directed_cases():
    cases = CaseSet("directed")
    add = cases.add
    un = 0xE100
    flow = 0x12345

    add(m.make_header(carrier(0xE200, 0x1111, 0x2222), flow_label=flow), "local final, FORWARD, one step")
    add(m.make_header(carrier(0xE200, 0x1111, block=FOREIGN_BLOCK)), "transit, function 0")
    add(m.make_header(carrier(0xE200, block=0)), "transit with a zero block")
    add(m.make_header(carrier(un, 0xE201, 0x3333)), "uN shift then final")
    add(m.make_header(carrier(un, un + 1, un + 2, un + 3, 0xE202)), "four uN then final")
    add(m.make_header(carrier(0x0000, 0xE200)), "zero active uSID on arrival looks up uSID 0")
    add(m.make_header(carrier(0xE300, 0xE200, 0x4444)), "uA without an advance")
    add(m.make_header(carrier(un, un, un, un, un, 0xE300), srh=(carrier(0xE200, 0x5555), 0, 0),
                      segments_left=1), "uA with an advance")
    add(m.make_header(carrier(0xE300), segments_left=0), "uA empties the carrier with SL 0")
    add(m.make_header(carrier(0xE300), srh=(0, 0, 0), segments_left=4), "uA empties the carrier with SL 4")

    # container advance with SL 1 to 3
    add(m.make_header(carrier(un), srh=(carrier(0xE200), 0, 0), segments_left=1), "advance with SL 1")
    add(m.make_header(carrier(un), srh=(carrier(0xE600), carrier(un, 0xE201), 0), segments_left=2),
        "advance with SL 2")
    add(m.make_header(carrier(un), srh=(carrier(0xE600), carrier(0xE700), carrier(un, un, 0xE203)),
                      segments_left=3), "advance with SL 3")
    add(m.make_header(carrier(un), srh=(0, carrier(0xE200, block=FOREIGN_BLOCK), 0), segments_left=2),
        "advance into a transit container")
    add(m.make_header(carrier(un), srh=(0, carrier(0x0000, 0xE200), 0), segments_left=2),
        "advance into a container with a zero first uSID")
    add(m.make_header(carrier(un), segments_left=4), "SL 4 is NO_ENTRY")
    add(m.make_header(carrier(un), segments_left=8), "SL 8 is NO_ENTRY")
    add(m.make_header(carrier(un), segments_left=128), "SL 128 is NO_ENTRY")
    add(m.make_header(carrier(un), segments_left=255), "SL 255 is NO_ENTRY")
    add(m.make_header(carrier(un, un), segments_left=0), "SL 0 end is END_OF_PATH")
    add(m.make_header(carrier(un, un, un, un, un, un), segments_left=0), "six uN then END_OF_PATH")

    # drop codes and behaviors
    add(m.make_header(carrier(0xE406)), "node leaf not valid, NO_SID")
    add(m.make_header(carrier(0xE407)), "node leaf without shift or final, NO_SID")
    add(m.make_header(carrier(0xE600)), "root leaf without shift or final, NO_SID")
    add(m.make_header(carrier(0xE700)), "root leaf not valid, NO_SID")
    add(m.make_header(carrier(un, 0xE7FF)), "NO_SID after a shift")
    add(m.make_header(carrier(0xE401)), "node leaf DECAP")
    add(m.make_header(carrier(0xE402)), "node leaf LOCAL")
    add(m.make_header(carrier(0xE403)), "node leaf DROP, ADMIN")
    add(m.make_header(carrier(0xE404)), "behavior 7, BAD_BEHAVIOR")
    add(m.make_header(carrier(0xE405)), "behavior 15, BAD_BEHAVIOR")
    add(m.make_header(carrier(0xE40B)), "behavior 4, BAD_BEHAVIOR")
    add(m.make_header(carrier(0xE409)), "function 255")
    add(m.make_header(carrier(0xE408, 0xE200)), "node uA")
    add(m.make_header(carrier(0xE40C, 0xE5F9)), "node leaf with ignored bits, node 7")
    add(m.make_header(carrier(0xE400, 0xE40A, 0xE40F, 0xE5F8, 0xE5FF)), "node uN chain, node 7 at word 255")
    add(m.make_header(carrier(0xE40E)), "root leaf beside a node bit is ignored")
    add(m.make_header(carrier(0xFF00)), "root word 255")
    add(m.make_header(carrier(0xE5FA, 0xE200)), "node uA at word 255")

    # headend packing
    add(m.make_header(carrier(0xE200), headend=1, policy=0, segments_left=3, flow_label=7), "empty policy")
    add(m.make_header(carrier(0xE200), headend=1, policy=1), "policy with one uSID")
    add(m.make_header(0, headend=1, policy=2, segments_left=9), "policy with six uSIDs")
    add(m.make_header(0, headend=1, policy=3, srh=(1, 2, 3)), "policy with seven uSIDs")
    add(m.make_header(0, headend=1, policy=4), "policy with twelve uSIDs")
    add(m.make_header(0, headend=1, policy=5), "policy with thirteen uSIDs")
    add(m.make_header(0, headend=1, policy=6, reserved=(1 << 61) - 1), "policy with fourteen uSIDs")
    add(m.make_header(0, headend=1, policy=7), "policy with uSIDs after a zero")
    add(m.make_header(0, headend=1, policy=8), "policy of six uN, END_OF_PATH")
    add(m.make_header(0, headend=1, policy=9), "policy with another block, transit")
    add(m.make_header(0, headend=1, policy=10), "policy with a uA that advances")
    add(m.make_header(0, headend=1, policy=63, flow_label=0xFFFFF), "policy 63")
    add(m.make_header(carrier(0xE200), headend=0, policy=0), "policy index without the headend bit")

    # 24 steps
    six = [un + i for i in range(6)]
    add(m.make_header(carrier(*six), srh=(carrier(*six[:5], 0xE200), carrier(*six), carrier(*six)),
                      segments_left=3), "24 steps, final")
    add(m.make_header(carrier(*six), srh=(carrier(*six), carrier(*six), carrier(*six)),
                      segments_left=3), "24 steps, END_OF_PATH")

    # reserved, handle and flow label bits carried through
    add(m.make_header(carrier(0xE200), handle=0xFFFFFFFF, flow_label=0xFFFFF, reserved=(1 << 61) - 1),
        "all carried fields set")
    return cases


def spread_cases(rng, directed):
    # every directed case again on each lane, steered there by its flow label
    cases = CaseSet("spread")
    for lane in range(m.LANES):
        for header, comment in zip(directed.headers, directed.comments):
            while True:
                copy = m.put(header, m.FLOW_LABEL, rng.getrandbits(20))
                if m.lane_of(copy) == lane:
                    break
            cases.add(copy, f"{comment}, lane {lane}")
    return cases


def latency_cases():
    cases = CaseSet("latency")
    un = 0xE100
    six = [un + i for i in range(6)]
    cases.add(m.make_header(carrier(0xE200, 0x0101)), "one step")
    cases.add(m.make_header(carrier(un, 0xE200, 0x0202)), "two steps")
    cases.add(m.make_header(carrier(un, un, 0xE200)), "three steps")
    cases.add(m.make_header(carrier(*six), srh=(carrier(*six[:5], 0xE200), carrier(*six), carrier(*six)),
                            segments_left=3), "24 steps")
    cases.add(m.make_header(0, headend=1, policy=1), "headend, one step")
    cases.add(m.make_header(0, headend=1, policy=0), "empty policy")
    return cases


def header_for_lane(rng, lane, build):
    while True:
        header = build(rng)
        if m.lane_of(header) == lane:
            return header


def lanes_cases(rng):
    cases = CaseSet("lanes")
    un = 0xE100

    def six_steps(random_source):
        return m.make_header(carrier(un, un, un, un, un, 0xE200), flow_label=random_source.getrandbits(20))

    for lane in range(m.LANES):
        cases.add(header_for_lane(rng, lane, six_steps), f"six steps on lane {lane}")
    return cases


def workload_cases(rng, per_lane=32):
    cases = CaseSet("workload")
    un = 0xE100

    def one_step(random_source):
        return m.make_header(carrier(0xE200 | random_source.getrandbits(8), *[random_source.getrandbits(16) for _ in range(5)]),
                             flow_label=random_source.getrandbits(20))

    def three_steps(random_source):
        return m.make_header(carrier(un | random_source.getrandbits(8), un | random_source.getrandbits(8),
                                     0xE200 | random_source.getrandbits(8),
                                     *[random_source.getrandbits(16) for _ in range(3)]),
                             flow_label=random_source.getrandbits(20))

    # lanes in turn, each lane alternating one and three steps
    for visit in range(per_lane):
        for lane in range(m.LANES):
            build = one_step if visit % 2 == 0 else three_steps
            cases.add(header_for_lane(rng, lane, build), f"lane {lane} visit {visit}")
    return cases


CONTINUE_USIDS = [0xE100, 0xE1FF, 0xE400, 0xE40A, 0xE40F, 0xE5F8, 0xE5FD]
END_USIDS = [0xE200, 0xE2FF, 0xE300, 0xE3A5, 0xE401, 0xE402, 0xE403, 0xE404, 0xE405, 0xE406, 0xE407,
             0xE408, 0xE409, 0xE40B, 0xE40C, 0xE40D, 0xE40E, 0xE5F9, 0xE5FA, 0xE5FB, 0xE5FC, 0xE5FE,
             0xE5FF, 0xE600, 0xE700, 0xFF00]
RANDOM_POLICIES = [0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 63]


def random_carrier(rng):
    choice = rng.random()
    if choice < 0.08:
        return rng.getrandbits(128)
    if choice < 0.12:
        return 0
    block = BLOCK if rng.random() < 0.9 else FOREIGN_BLOCK
    usids = [rng.choice(CONTINUE_USIDS) for _ in range(rng.randrange(0, 6))]
    if rng.random() < 0.75:
        usids.append(rng.choice(END_USIDS))
    while len(usids) < 6:
        usids.append(rng.choice(CONTINUE_USIDS + END_USIDS + [0, 0, 0]))
    return carrier(*usids[:6], block=block)


def random_header(rng):
    segments_left = rng.choice([0, 0, 1, 1, 2, 2, 3, 3, 4, 7, 8, 16, 32, 64, 128, rng.getrandbits(8)])
    headend = 1 if rng.random() < 0.2 else 0
    return m.make_header(random_carrier(rng), srh=tuple(random_carrier(rng) for _ in range(3)),
                         segments_left=segments_left, headend=headend,
                         policy=rng.choice(RANDOM_POLICIES) if headend else rng.getrandbits(6),
                         flow_label=rng.getrandbits(20), reserved=rng.getrandbits(61))


def random_cases(rng, count):
    cases = CaseSet("random")
    for _ in range(count):
        cases.add(random_header(rng))
    return cases


def update_cases(rng, old, new, count):
    # each header reads the rewritten word at most once, so old and new are the only outcomes
    policy_cases = CaseSet("update_policy")
    node_cases = CaseSet("update_node")
    un = 0xE100
    while len(policy_cases.headers) < count:
        if rng.random() < 0.6:
            header = m.make_header(0, headend=1, policy=20, flow_label=rng.getrandbits(20))
        else:
            header = random_header(rng)
            if m.get(header, m.HEADEND) and m.get(header, m.POLICY) == 20:
                continue
        policy_cases.add(header)
    node_usids = [0xE800, 0xE801, 0xE802, 0xE803]
    while len(node_cases.headers) < count:
        if rng.random() < 0.6:
            prefix = [un] * rng.randrange(0, 3)
            header = m.make_header(carrier(*prefix, rng.choice(node_usids), 0xE200),
                                   flow_label=rng.getrandbits(20))
        else:
            header = random_header(rng)
        if any(m.resolve(header, tables).reads.count((m.NODE, 0x40)) > 1 for tables in (old, new)):
            continue
        node_cases.add(header)
    return policy_cases, node_cases


# addresses that differ from others in one bit, or in two neighbouring bits
def single_bit_addresses(bits):
    top = (1 << bits) - 1
    addresses = {0, top}
    for bit in range(bits):
        addresses.add(1 << bit)
        addresses.add(top ^ (1 << bit))
        if bit + 1 < bits:
            addresses.add(3 << bit)
    return sorted(addresses)


WORD_ADDRESSES = single_bit_addresses(8)
POLICY_ADDRESSES = single_bit_addresses(6)
NODE_ROOTS = 0xD0


def alias_tables(rng):
    # distinct words at single-bit addresses of every table, and roots that reach every node number
    tables = m.Tables()
    tables.block = BLOCK
    for number in range(8):
        tables.root[NODE_ROOTS + number] = m.make_root(0, node=number, unused=rng.getrandbits(44))
    for position, address in enumerate(WORD_ADDRESSES):
        leaf = m.make_leaf(1, 0, 1, address, rng.getrandbits(5))
        tables.root[address] = leaf | (rng.getrandbits(3) << 16) | (rng.getrandbits(44) << 20)
        tables.function[address] = m.make_function(rng.choice([m.FORWARD, m.DECAP, m.LOCAL]), rng.getrandbits(20),
                                                   rng.getrandbits(16), rng.getrandbits(24))
        word = 0
        for slot in range(8):
            index = WORD_ADDRESSES[(position + slot) % len(WORD_ADDRESSES)]
            word |= m.make_leaf(1, 0, 1, index, rng.getrandbits(5)) << (16 * slot)
        tables.node[address] = word
    for position, address in enumerate(POLICY_ADDRESSES):
        first = (WORD_ADDRESSES[position] << 8) | rng.randrange(1, 256)
        tables.policy[address] = m.make_policy(BLOCK, [first] + [rng.randrange(1, 1 << 16) for _ in range(13)])
    return tables


def alias_cases(rng):
    # every word of alias_tables read by a lookup, each header copied onto every lane
    base = []
    for position, address in enumerate(WORD_ADDRESSES):
        usid = ((NODE_ROOTS | (address >> 5)) << 8) | ((address & 0x1F) << 3) | (position % 8)
        base.append((m.make_header(carrier(usid, *[rng.getrandbits(16) for _ in range(5)])),
                     f"node word {address:#04x}"))
        usid = (address << 8) | rng.getrandbits(8)
        base.append((m.make_header(carrier(usid, *[rng.getrandbits(16) for _ in range(5)])),
                     f"root and function word {address:#04x}"))
    for address in POLICY_ADDRESSES:
        header = m.make_header(rng.getrandbits(128), srh=tuple(rng.getrandbits(128) for _ in range(3)),
                               segments_left=rng.getrandbits(8), headend=1, policy=address)
        base.append((header, f"policy word {address}"))
    cases = CaseSet("alias")
    for lane in range(m.LANES):
        for header, comment in base:
            while True:
                copy = m.put(header, m.FLOW_LABEL, rng.getrandbits(20))
                if m.lane_of(copy) == lane:
                    break
            cases.add(copy, f"{comment}, lane {lane}")
    return cases


def write_file(path, lines, width):
    with open(path, "w") as stream:
        stream.write(f"// generated by {COMMAND}, do not edit\n")
        for value, comment in lines:
            text = f"{value:0{width}x}"
            stream.write(f"{text} // {comment}\n" if comment else f"{text}\n")


def write_tables(path, tables):
    lines = [(m.encode_part(table, address, part, data), f"table {table} word {address} part {part}")
             for table, address, part, data in tables.parts()]
    lines.append(((0xF << 76), "end"))
    write_file(path, lines, 20)


def resolve_set(cases, tables, reads):
    results = []
    for index, header in enumerate(cases.headers):
        header = m.put(header, m.HANDLE, index)
        cases.headers[index] = header
        resolution = m.resolve(header, tables)
        reads.update(resolution.reads)
        results.append(resolution.result)
    return results


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the testbench's cases into tests/cases.")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    parser.add_argument("--seed", type=int, default=20240611)
    args = parser.parse_args(argv)
    os.makedirs(args.out, exist_ok=True)
    rng = random.Random(args.seed)

    tables = base_tables()
    new_tables = update_tables(tables)

    directed = directed_cases()
    sets = {
        "directed": directed,
        "latency": latency_cases(),
        "lanes": lanes_cases(rng),
        "random": random_cases(rng, 600),
        "workload": workload_cases(rng),
        "spread": spread_cases(rng, directed),
    }
    policy_cases, node_cases = update_cases(rng, tables, new_tables, 300)
    sets["update_policy"] = policy_cases
    sets["update_node"] = node_cases
    alias_rng = random.Random(args.seed + 1)
    single_bit_tables = alias_tables(alias_rng)
    sets["alias"] = alias_cases(alias_rng)

    # tables loaded by each run: the words its headers read
    directed_reads = {(m.LANE_REGISTERS, 0)}
    random_reads = {(m.LANE_REGISTERS, 0)}
    workload_reads = {(m.LANE_REGISTERS, 0)}
    update_reads = {(m.LANE_REGISTERS, 0)}
    results = {}
    for name in ("directed", "latency", "lanes", "spread"):
        results[name] = resolve_set(sets[name], tables, directed_reads)
    results["random"] = resolve_set(sets["random"], tables, random_reads)
    results["workload"] = resolve_set(sets["workload"], tables, workload_reads)
    alias_reads = set()
    results["alias"] = resolve_set(sets["alias"], single_bit_tables, alias_reads)
    alias_words = {(table, address) for table, address, _, _ in single_bit_tables.parts()}
    if alias_reads != alias_words:
        raise SystemExit("an alias table word is not read by any alias case")
    random_reads |= workload_reads

    # the policy is rewritten first, then the node word
    after_policy = tables.copy()
    after_policy.policy[20] = new_tables.policy[20]
    results["update_policy"] = resolve_set(policy_cases, tables, update_reads)
    new_policy_results = resolve_set(policy_cases, after_policy, update_reads)
    results["update_node"] = resolve_set(node_cases, after_policy, update_reads)
    new_node_results = resolve_set(node_cases, new_tables, update_reads)
    update_reads |= {(m.POLICY_TABLE, 20), (m.NODE, 0x40)}

    # the bench expects the policy cases to ignore the node word, and the node cases the policy word
    if resolve_set(policy_cases, new_tables, set()) != new_policy_results:
        raise SystemExit("a policy update case reads the rewritten node word")
    if resolve_set(node_cases, tables, set()) != results["update_node"]:
        raise SystemExit("a node update case reads the rewritten policy word")

    changed = sum(old != new for old, new in zip(results["update_policy"], new_policy_results))
    changed_node = sum(old != new for old, new in zip(results["update_node"], new_node_results))
    if changed < len(policy_cases.headers) // 3 or changed_node < len(node_cases.headers) // 3:
        raise SystemExit("too few update cases depend on the rewritten words")

    for name, cases in sets.items():
        write_file(os.path.join(args.out, f"{name}_headers.hex"),
                   list(zip(cases.headers, cases.comments)), 160)
        write_file(os.path.join(args.out, f"{name}_results.hex"),
                   list(zip(results[name], cases.comments)), 176)
    write_file(os.path.join(args.out, "update_policy_results_new.hex"),
               [(value, "") for value in new_policy_results], 176)
    write_file(os.path.join(args.out, "update_node_results_new.hex"),
               [(value, "") for value in new_node_results], 176)

    write_tables(os.path.join(args.out, "directed_tables.hex"), tables.subset(directed_reads))
    write_tables(os.path.join(args.out, "random_tables.hex"), tables.subset(random_reads))
    write_tables(os.path.join(args.out, "workload_tables.hex"), tables.subset(workload_reads))
    write_tables(os.path.join(args.out, "update_tables.hex"), tables.subset(update_reads))
    write_tables(os.path.join(args.out, "alias_tables.hex"), single_bit_tables)
    new_parts = m.Tables()
    new_parts.policy[20] = new_tables.policy[20]
    new_parts.node[0x40] = new_tables.node[0x40]
    write_tables(os.path.join(args.out, "update_new_tables.hex"), new_parts)

    write_file(os.path.join(args.out, "sizes.hex"),
               [(len(sets[name].headers), name) for name in SETS], 8)
    return 0


if __name__ == "__main__":
    sys.exit(main())
