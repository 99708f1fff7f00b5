#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

DECLARATIONS = {"module", "input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1",
                "assign", "parameter", "localparam", "defparam"}
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(.*\)$", re.S)

parser = argparse.ArgumentParser(description="no don't-use cell in any netlist")
parser.add_argument("--tech", default="build/tech/asap7.tcl")
parser.add_argument("netlists", nargs="*")
args = parser.parse_args()


def fail(message):
    print(f"dont_use: FAIL, {message}")
    sys.exit(1)


if not os.path.isfile(args.tech):
    fail(f"missing {args.tech}")
with open(args.tech) as handle:
    found = re.search(r"^set tech\(dont_use\) \{([^}]*)\}\s*$", handle.read(), re.M)
if not found or not found.group(1).split():
    fail(f"no don't-use list in {args.tech}")
dont_use = set(found.group(1).split())
print(f"dont_use: {len(dont_use)} cells on the list in {args.tech}")
if not args.netlists:
    fail("no netlist given")


def instances(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    statements = text.split(";")
    tail = statements.pop().split()
    if tail != ["endmodule"]:
        fail(f"{path} does not end with endmodule")
    cells = []
    for statement in statements:
        words = statement.split()
        while words and words[0] == "endmodule":
            words.pop(0)
        if not words or words[0] in DECLARATIONS:
            continue
        match = INSTANCE.match(" ".join(words))
        if not match:
            fail(f"{path}: cannot parse '{' '.join(words)[:80]}'")
        cells.append((match.group(1), match.group(2)))
    return cells


failed = False
for path in args.netlists:
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing or empty netlist {path}")
    cells = instances(path)
    if not cells:
        fail(f"no instances in {path}")
    barred = collections.Counter(cell for cell, name in cells if cell in dont_use)
    print(f"dont_use: {path}: {len(cells)} instances of {len(set(cell for cell, name in cells))} cells, "
          f"{sum(barred.values())} on the list")
    for cell, count in sorted(barred.items()):
        first = next(name for master, name in cells if master == cell)
        print(f"dont_use:   {cell} x{count} (first {first})")
        failed = True

if failed:
    fail("don't-use cells in a netlist")
print("dont_use: PASS")
