#!/usr/bin/env python3
import argparse
import os
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser(description="table-command crossing with a late APB reset into the bridge, in Icarus")
parser.add_argument("--rtl", default="rtl", help="directory that stands in for rtl/")
parser.add_argument("--work", default="build/checks/cmd_crossing")
parser.add_argument("--timeout", type=int, default=120)
args = parser.parse_args()


def fail(message):
    print(f"cmd_crossing check: FAIL, {message}")
    sys.exit(1)


def source(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    return path


flow_home = os.environ.get("FLOW_HOME")
if not flow_home:
    fail("FLOW_HOME is not set")
if shutil.which("iverilog") is None or shutil.which("vvp") is None:
    fail("iverilog or vvp is not on PATH")
os.makedirs(args.work, exist_ok=True)

files = [source("tb/cmd_crossing_tb.sv")]
files += [source(os.path.join(args.rtl, f"{name}.sv"))
          for name in ("sync_2ff", "reset_sync", "clock_gate", "apb_regs", "cfg_bridge")]
files += [source("tests/xcheck/icg_lvt.sv"),
          source(os.path.join(flow_home, "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"))]

image = os.path.join(args.work, "cmd_crossing.vvp")
log = os.path.join(args.work, "cmd_crossing.log")
with open(log, "w") as handle:
    compiled = subprocess.run(["iverilog", "-g2012", "-s", "cmd_crossing_tb", "-o", image] + files,
                              stdout=handle, stderr=subprocess.STDOUT)
if compiled.returncode != 0:
    print("\n".join(open(log).read().splitlines()[-20:]))
    fail(f"the testbench does not compile, see {log}")

try:
    run = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, timeout=args.timeout)
except subprocess.TimeoutExpired:
    fail(f"the simulation ran past {args.timeout} s")
with open(log, "a") as handle:
    handle.write(run.stdout)
    handle.write(run.stderr)
print("\n".join(line for line in run.stdout.splitlines() if line.startswith("cmd_crossing")))
if run.returncode != 0:
    print(run.stderr)
    fail(f"vvp ended with status {run.returncode}")
if not any(line.startswith("cmd_crossing: PASS") for line in run.stdout.splitlines()):
    fail("the simulation gave no PASS line")
print("cmd_crossing check: PASS")
