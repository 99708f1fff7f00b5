#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser(description="four-state reset simulation in Icarus")
parser.add_argument("--top", default="design.json")
parser.add_argument("--lane", default="designs/sid_lane.json")
parser.add_argument("--rtl", default="rtl", help="directory that stands in for rtl/")
parser.add_argument("--work", default="build/checks/xcheck")
parser.add_argument("--timeout", type=int, default=300)
args = parser.parse_args()


def fail(message):
    print(f"xcheck: FAIL, {message}")
    sys.exit(1)


def load(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path) as handle:
        design = json.load(handle)
    if not design.get("files"):
        fail(f"no files in {path}")
    return design


def source(path):
    if path.startswith("rtl/"):
        path = os.path.join(args.rtl, path[len("rtl/"):])
    if not os.path.isfile(path):
        fail(f"missing {path}")
    return path


flow_home = os.environ.get("FLOW_HOME")
if not flow_home:
    fail("FLOW_HOME is not set")
kit = os.path.join(flow_home, "platforms/asap7/verilog")
if shutil.which("iverilog") is None or shutil.which("vvp") is None:
    fail("iverilog or vvp is not on PATH")
os.makedirs(args.work, exist_ok=True)

top = load(args.top)
lane = load(args.lane)

# sram models
# Icarus cannot parse the specify blocks of the kit's fakeram models, so a copy
# without them is made under the work directory.
models = []
# a hardened block among the macros is simulated as its RTL
rtl_files = set(top["files"]) | set(lane["files"])
for macro in sorted(set(top.get("macros", []) + lane.get("macros", []))):
    if f"rtl/{macro}.sv" in rtl_files:
        continue
    own = f"rtl/models/{macro}.sv"
    if os.path.isfile(own):
        models.append(source(own))
        continue
    kit_model = os.path.join(kit, f"{macro}.v")
    if not os.path.isfile(kit_model):
        fail(f"no model for {macro}")
    with open(kit_model) as handle:
        text = handle.read()
    copy = os.path.join(args.work, f"{macro}.v")
    with open(copy, "w") as handle:
        handle.write(re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", text, flags=re.S | re.M))
    models.append(copy)
if not models:
    fail("no sram macros listed")

# clock gate cell
cells = [source("tests/xcheck/icg_lvt.sv"),
         source(os.path.join(kit, "stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"))]

failed = False
for name, design in (("sid_engine", top), ("sid_lane", lane)):
    harness = source(f"tests/xcheck/{name}_xcheck.sv")
    files = [harness] + [source(path) for path in design["files"]]
    files += [path for path in models + cells if path not in files]
    image = os.path.join(args.work, f"{name}.vvp")
    log = os.path.join(args.work, f"{name}.log")
    with open(log, "w") as handle:
        compiled = subprocess.run(["iverilog", "-g2012", "-s", f"{name}_xcheck", "-o", image] + files,
                                  stdout=handle, stderr=subprocess.STDOUT)
    if compiled.returncode != 0:
        print(open(log).read())
        fail(f"{name} does not compile, see {log}")

    try:
        run = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"{name} ran past {args.timeout} s")
    lines = [line for line in run.stdout.splitlines() if line.startswith("xcheck")]
    print("\n".join(lines))
    if run.returncode != 0:
        print(run.stderr)
    if run.returncode != 0 or f"xcheck {name}: PASS" not in run.stdout:
        failed = True

if failed:
    fail("a control output is unknown after reset, or a simulation did not finish")
print("xcheck: PASS")
