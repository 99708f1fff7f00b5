#!/usr/bin/env python3
import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time

parser = argparse.ArgumentParser(description="scan chain flush on a placed or final netlist")
parser.add_argument("--level", required=True, choices=["sid_lane", "sid_engine"])
parser.add_argument("--stage", default="3_place")
parser.add_argument("--work", default="build/scan")
parser.add_argument("--simulator", default="verilator", choices=["verilator", "icarus"])
parser.add_argument("--threads", type=int, default=4, help="jobs of the Verilator build")
parser.add_argument("--seeds", default="1,2", help="Verilator seeds of the random initial state")
parser.add_argument("--database", help="the level's database, instead of build/LEVEL/STAGE.odb")
parser.add_argument("--name", help="name of the run folder under --work")
parser.add_argument("--timeout", type=int, default=900)
args = parser.parse_args()

started = time.time()
run_name = args.name or f"{args.level}_{args.stage}"
work = os.path.join(args.work, run_name)


def fail(message):
    print(f"scan_shift {run_name}: FAIL, {message}")
    sys.exit(1)


def run(command, log, timeout=None):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran past {timeout} s, see {log}")
    if result.returncode != 0:
        with open(log) as handle:
            print("".join(handle.readlines()[-30:]))
        fail(f"{os.path.basename(command[0])} failed, see {log}")


tools = ["openroad", "yosys"] + (["verilator"] if args.simulator == "verilator" else ["iverilog", "vvp"])
for tool in tools:
    if shutil.which(tool) is None:
        fail(f"{tool} is not on PATH")
if not os.path.isfile("build/tech/asap7.tcl"):
    fail("missing build/tech/asap7.tcl")
os.makedirs(work, exist_ok=True)
report = os.path.join(work, "scan_shift.rpt")
if os.path.exists(report):
    os.remove(report)


def tech_value(key):
    with open("build/tech/asap7.tcl") as handle:
        for line in handle:
            found = re.match(r"set tech\(" + re.escape(key) + r"\) \{?(.*?)\}?$", line.strip())
            if found:
                return found.group(1).split()
    fail(f"no tech({key}) in build/tech/asap7.tcl")


# netlists
# The top's lanes are blocks, so the lane netlist of the same stage is read
# with it and stands in for every u_lane_N.
levels = ["sid_lane"] if args.level == "sid_lane" else ["sid_engine", "sid_lane"]
netlists = []
for level in levels:
    database = f"build/{level}/{args.stage}.odb"
    if level == args.level and args.database:
        database = args.database
    if not os.path.isfile(database):
        fail(f"missing {database}")
    netlist = os.path.join(work, f"{level}.v")
    env = dict(os.environ, SCAN_ODB=database, SCAN_NETLIST=netlist)
    log = os.path.join(work, f"{level}_netlist.log")
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "2", "scripts/scan_netlist.tcl"],
                                stdout=handle, stderr=subprocess.STDOUT, env=env, timeout=args.timeout)
    if result.returncode != 0 or not os.path.isfile(netlist) or os.path.getsize(netlist) == 0:
        fail(f"no netlist from {database}, see {log}")
    netlists.append(netlist)

# cell models
# The kit's Verilog models exist for RVT only and need the timing checks'
# delayed nets, so the models are built from the kit's liberty instead. Yosys
# leaves out the clock gates, whose models are written below.
libraries = []
for vt in tech_value("vts"):
    libraries += tech_value(f"lib,SS,{vt}")
macro_libraries = tech_value("macro_libs")
for path in libraries + macro_libraries:
    if not os.path.isfile(path):
        fail(f"missing {path}")
cells_model = os.path.join(work, "cells.v")
macros_model = os.path.join(work, "macros.v")
script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in libraries)
script += f"write_verilog -noattr {cells_model}; design -reset; "
script += "".join(f"read_liberty -lib {path}; " for path in macro_libraries)
script += f"write_verilog -noattr -blackboxes {macros_model}"
run(["yosys", "-q", "-p", script], os.path.join(work, "models.log"))

clock_gates = []
for path in libraries:
    with open(path) as handle:
        text = handle.read()
    for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
        body = text[cell.end():cell.end() + 400]
        if "clock_gating_integrated_cell" in body and "latch_posedge" in body:
            clock_gates.append(cell.group(1))
if not clock_gates:
    fail("no clock gate cells in the liberty files")

# the gate's latch is open while CLK is low and holds ENA or SE
gates_model = os.path.join(work, "clock_gates.v")
with open(gates_model, "w") as handle:
    for cell in clock_gates:
        handle.write(f"module {cell} (GCLK, ENA, SE, CLK);\n"
                     "  output GCLK;\n  input ENA, SE, CLK;\n  reg enabled;\n\n"
                     "  always @(CLK or ENA or SE)\n    if (!CLK) enabled = ENA | SE;\n\n"
                     "  assign GCLK = CLK & enabled;\n\nendmodule\n\n")


# netlist reader
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(//[^\n]*|/\*.*?\*/)|(\S)", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = {}
        self.drivers = None

    def bits(self, name):
        bounds = self.ranges.get(name)
        if bounds is None:
            return [name]
        msb, lsb = bounds
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def tokens(text):
    for found in TOKEN.finditer(text):
        escaped, word, constant, number, comment, symbol = found.groups()
        if comment:
            continue
        if escaped is not None:
            yield ("id", escaped)
        elif word is not None:
            yield ("id", word)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("sym", symbol)


def read_netlist(paths, headers_only=False):
    modules = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"missing {path}")
        with open(path) as handle:
            stream = list(tokens(handle.read()))
        position = 0

        def peek():
            return stream[position] if position < len(stream) else ("eof", "")

        def take(value=None):
            nonlocal position
            token = peek()
            if value is not None and token[1] != value:
                fail(f"{path}: expected '{value}', found '{token[1]}' at token {position}")
            position += 1
            return token

        def skip_statement():
            depth = 0
            while True:
                kind, value = take()
                if kind == "eof":
                    fail(f"{path}: unexpected end")
                if value in ("(", "{", "["):
                    depth += 1
                elif value in (")", "}", "]"):
                    depth -= 1
                elif value == ";" and depth == 0:
                    return

        def read_range():
            if peek()[1] != "[":
                return None
            take("[")
            msb = int(take()[1])
            take(":")
            lsb = int(take()[1])
            take("]")
            return (msb, lsb)

        def expression(module):
            kind, value = peek()
            if value == "{":
                take("{")
                bits = []
                while True:
                    bits += expression(module)
                    if take()[1] == "}":
                        return bits
            if kind == "const":
                take()
                width, digits = value.split("'")
                base = digits[0].lower()
                digits = digits[1:].replace("_", "")
                if base == "b":
                    binary = digits
                elif base == "h":
                    binary = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4 for digit in digits)
                else:
                    binary = format(int(digits), "b")
                binary = binary.rjust(int(width), "0")[-int(width):]
                return [f"1'b{bit.lower()}" for bit in binary]
            if kind != "id":
                fail(f"{path}: unexpected '{value}' in a connection of {module.name}")
            take()
            if peek()[1] == "[":
                take("[")
                high = int(take()[1])
                if peek()[1] == ":":
                    take(":")
                    low = int(take()[1])
                    take("]")
                    step = -1 if high >= low else 1
                    return [f"{value}[{index}]" for index in range(high, low + step, step)]
                take("]")
                return [f"{value}[{high}]"]
            return module.bits(value)

        while peek()[0] != "eof":
            kind, value = take()
            if value != "module":
                fail(f"{path}: '{value}' outside a module")
            module = Module(take()[1])
            if peek()[1] == "(":
                take("(")
                while peek()[1] != ")":
                    token = take()
                    if token[0] == "id":
                        module.ports.append(token[1])
                take(")")
            take(";")
            while True:
                kind, value = peek()
                if kind == "eof":
                    fail(f"{path}: {module.name} has no endmodule")
                if value == "endmodule":
                    take()
                    break
                if value in ("input", "output", "inout", "wire", "reg"):
                    take()
                    bounds = read_range()
                    while True:
                        name = take()[1]
                        if bounds is not None:
                            module.ranges[name] = bounds
                        if value in ("input", "output", "inout"):
                            module.directions[name] = value
                        if take()[1] == ";":
                            break
                    continue
                if headers_only:
                    skip_statement()
                    continue
                if value == "assign":
                    take()
                    left = expression(module)
                    take("=")
                    right = expression(module)
                    take(";")
                    if len(left) != len(right):
                        fail(f"{path}: assign of unequal widths in {module.name}")
                    module.assigns.update(zip(left, right))
                    continue
                if kind != "id":
                    fail(f"{path}: unexpected '{value}' in {module.name}")
                cell = take()[1]
                if peek()[1] == "#":
                    fail(f"{path}: parameters on {cell} in {module.name}")
                instance = take()[1]
                take("(")
                pins = {}
                while peek()[1] != ")":
                    take(".")
                    pin = take()[1]
                    take("(")
                    pins[pin] = expression(module) if peek()[1] != ")" else []
                    take(")")
                    if peek()[1] == ",":
                        take(",")
                take(")")
                take(";")
                module.instances.append((cell, instance, pins))
            if module.name in modules:
                fail(f"{module.name} is defined twice")
            modules[module.name] = module
    return modules


design = read_netlist(netlists)
library = read_netlist([cells_model, macros_model, gates_model], headers_only=True)
for name in design:
    if name in library:
        fail(f"{name} is both a design module and a cell")
if args.level not in design:
    fail(f"no module {args.level} in the netlists")


def master(cell):
    return design.get(cell) or library.get(cell)


# physical cells have no liberty model and no connections
physical = set()
for module in design.values():
    for cell, instance, pins in module.instances:
        if master(cell) is None:
            if any(pins.values()):
                fail(f"no model for {cell} ({module.name}/{instance})")
            physical.add(cell)
physical_model = os.path.join(work, "physical.v")
with open(physical_model, "w") as handle:
    for cell in sorted(physical):
        handle.write(f"module {cell};\nendmodule\n\n")


def resolve(module, net):
    for _ in range(1000):
        if net not in module.assigns:
            return net
        net = module.assigns[net]
    fail(f"assigns in {module.name} loop at {net}")


def pin_bits(cell, pin):
    owner = master(cell)
    return owner.bits(pin), owner.directions.get(pin)


def drivers(module):
    if module.drivers is None:
        module.drivers = {}
        for index, (cell, instance, pins) in enumerate(module.instances):
            if cell in physical:
                continue
            for pin, nets in pins.items():
                bits, direction = pin_bits(cell, pin)
                if direction is None:
                    fail(f"{cell} has no pin {pin} ({module.name}/{instance})")
                if direction != "output" or not nets:
                    continue
                if len(bits) != len(nets):
                    fail(f"{module.name}/{instance}.{pin} connects {len(nets)} bits to {len(bits)}")
                for bit, net in zip(bits, nets):
                    module.drivers[net] = (index, bit)
    return module.drivers


def connection(module, index, pin_bit):
    cell, instance, pins = module.instances[index]
    name = pin_bit.split("[")[0]
    nets = pins.get(name, [])
    bits, _ = pin_bits(cell, name)
    if len(nets) != len(bits):
        return None
    return dict(zip(bits, nets)).get(pin_bit)


# chain tracing
# A chain is walked back from its scan_out bit through scan flops, lockup
# latches, buffers, inverters and the lanes' own chains. Latches pass data in
# the same cycle, so only flops add to the length.
class TraceError(Exception):
    pass


def kind_of(cell):
    if cell in design:
        return "block"
    if re.match(r"SDFH", cell):
        return "flop"
    if re.match(r"D[HL]Lx", cell):
        return "latch"
    if re.match(r"(BUF|HB)\w*x", cell):
        return "buffer"
    if re.match(r"(CKINV|INV)\w*x", cell):
        return "inverter"
    return "other"


trace_memo = {}


def trace(module, bit):
    key = (module.name, bit)
    if key in trace_memo:
        return trace_memo[key]
    flops = []
    latches = inverters = 0
    net = bit
    seen = set()
    while True:
        net = resolve(module, net)
        if net in seen:
            raise TraceError(f"the chain closes a loop at {net} in {module.name}")
        seen.add(net)
        if net.startswith("1'b"):
            raise TraceError(f"the chain reaches the constant {net} in {module.name}")
        base = net.split("[")[0]
        if module.directions.get(base) == "input":
            if not net.startswith("scan_in["):
                raise TraceError(f"the chain reaches the input {net} of {module.name}")
            result = (int(net[8:-1]), flops, latches, inverters)
            trace_memo[key] = result
            return result
        driver = drivers(module).get(net)
        if driver is None:
            raise TraceError(f"net {net} of {module.name} has no driver")
        index, pin_bit = driver
        cell, instance, pins = module.instances[index]
        kind = kind_of(cell)
        if kind == "block":
            if not pin_bit.startswith("scan_out["):
                raise TraceError(f"the chain passes {instance}.{pin_bit}")
            source, inner_flops, inner_latches, inner_inverters = trace(design[cell], pin_bit)
            flops = [f"{instance}/{flop}" for flop in inner_flops] + flops
            latches += inner_latches
            inverters += inner_inverters
            input_bit = f"scan_in[{source}]"
        elif kind == "flop":
            flops.insert(0, instance)
            inverters += 1
            input_bit = "SI"
        elif kind == "latch":
            latches += 1
            input_bit = "D"
        elif kind in ("buffer", "inverter"):
            inverters += kind == "inverter"
            input_bit = "A"
        else:
            raise TraceError(f"the chain passes {instance} ({cell})")
        following = connection(module, index, input_bit)
        if following is None:
            raise TraceError(f"{input_bit} of {module.name}/{instance} ({cell}) is open")
        net = following


def flops_of(module, pattern):
    found = []
    for cell, instance, pins in module.instances:
        if re.match(pattern, cell):
            found.append(instance)
        elif kind_of(cell) == "block":
            found += [f"{instance}/{flop}" for flop in flops_of(design[cell], pattern)]
    return found


def instance_index(module, name):
    if not hasattr(module, "index"):
        module.index = {entry[1]: position for position, entry in enumerate(module.instances)}
    return module.index.get(name)


clock_memo = {}


def clock_port(module, net):
    key = (module.name, net)
    if key not in clock_memo:
        port = None
        for _ in range(1000):
            net = resolve(module, net)
            if module.directions.get(net.split("[")[0]) == "input":
                port = net
                break
            driver = drivers(module).get(net)
            if driver is None:
                break
            index, _ = driver
            cell = module.instances[index][0]
            if kind_of(cell) in ("buffer", "inverter"):
                net = connection(module, index, "A")
            elif cell in clock_gates:
                net = connection(module, index, "CLK")
            else:
                break
            if net is None:
                break
        clock_memo[key] = port
    return clock_memo[key]


# the clock port of the level that reaches a flop, through the blocks' pins
def flop_clock(module, path):
    parents = []
    for part in path.split("/")[:-1]:
        index = instance_index(module, part)
        parents.append((module, index))
        module = design[module.instances[index][0]]
    index = instance_index(module, path.split("/")[-1])
    nets = module.instances[index][2].get("CLK")
    port = clock_port(module, nets[0]) if nets else None
    while port is not None and parents:
        module, index = parents.pop()
        net = connection(module, index, port)
        port = clock_port(module, net) if net else None
    return port


top = design[args.level]
scan_in_bits = top.bits("scan_in")
scan_out_bits = top.bits("scan_out")
if scan_in_bits == ["scan_in"] or len(scan_in_bits) != len(scan_out_bits):
    fail(f"{args.level} has no matching scan_in and scan_out buses")
chain_count = len(scan_out_bits)

chains = {}
for chain in range(chain_count):
    try:
        chains[chain] = trace(top, f"scan_out[{chain}]")
    except TraceError as error:
        fail(f"chain {chain} could not be traced, {error}")

# every scan flop sits on exactly one chain
on_chains = []
for chain in range(chain_count):
    on_chains += chains[chain][1]
all_flops = flops_of(top, "SDFH")
other_flops = flops_of(top, "(DFF|SDFL)")
if len(set(on_chains)) != len(on_chains):
    fail("a scan flop sits on two chains")
missing = set(all_flops) - set(on_chains)
if missing:
    fail(f"{len(missing)} scan flops are on no chain, e.g. {sorted(missing)[:3]}")
for chain in range(chain_count):
    if chains[chain][0] != chain:
        fail(f"scan_out[{chain}] traces back to scan_in[{chains[chain][0]}]")

clocks = {}
for chain in range(chain_count):
    flops = chains[chain][1]
    found = {flop_clock(top, flop) for flop in flops}
    if None in found or len(found) != 1:
        fail(f"chain {chain} has no single clock port: {sorted(str(port) for port in found)}")
    clocks[chain] = found.pop()

# testbench
# Every chain is driven at once with its own pseudo-random bits. The data
# goes in before the rising edge and scan_out is sampled just before the next
# one, so a chain of N flops returns bit t at sample t + N.
longest = max(len(chains[chain][1]) for chain in range(chain_count))
cycles = longest + 256
generator = random.Random(20240601)
pattern = [[generator.getrandbits(1) for _ in range(chain_count)] for _ in range(cycles)]
with open(os.path.join(work, "pattern.mem"), "w") as handle:
    for row in pattern:
        handle.write("".join(str(row[chain]) for chain in reversed(range(chain_count))) + "\n")

clock_ports = sorted(set(clocks.values()))
ties = {}
for name in top.ports:
    if top.directions.get(name) != "input" or name == "scan_in" or name in clock_ports:
        continue
    width = len(top.bits(name))
    if name in ("scan_en", "test_mode") or re.search(r"(rst_n|resetn)$", name):
        ties[name] = f"{{{width}{{1'b1}}}}"
    else:
        ties[name] = f"{width}'d0"
for name in ("scan_en", "test_mode"):
    if name not in ties:
        fail(f"{args.level} has no {name} port")

connections = [f"    .{name}({value})" for name, value in ties.items()]
connections += [f"    .{port}(clock)" for port in clock_ports]
connections += ["    .scan_in(scan_in)", "    .scan_out(scan_out)"]
bench = os.path.join(work, "scan_shift_tb.sv")
with open(bench, "w") as handle:
    handle.write(f"""`timescale 1ns/1ps
module scan_shift_tb;
  reg clock = 1'b0;
  reg [{chain_count - 1}:0] scan_in = '0;
  wire [{chain_count - 1}:0] scan_out;
  reg [{chain_count - 1}:0] pattern [0:{cycles - 1}];
  integer cycle;
  integer log;

  {args.level} dut (
{(',' + chr(10)).join(connections)}
  );

  initial begin
    $readmemb("pattern.mem", pattern);
    log = $fopen("scan_out.txt", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      #4;
      $fdisplay(log, "%b", scan_out);
      clock = 1'b1;
      #5;
      clock = 1'b0;
      #1;
    end
    $fclose(log);
    $display("scan_shift_tb: {cycles} cycles done");
    $finish;
  end
endmodule
""")

sources_list = [bench] + netlists + [cells_model, macros_model, gates_model, physical_model]

# simulation
build_started = time.time()
runs = []
if args.simulator == "verilator":
    objects = os.path.join(work, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    # Each block is built apart as a hierarchical block. Verilated as one
    # model with the lanes kept whole, the top ran past 14 minutes before the
    # C++ stage, against 34 s for the top alone.
    blocks = [name for name in design if name != args.level]
    config = os.path.join(work, "scan_shift.vlt")
    with open(config, "w") as handle:
        handle.write("`verilator_config\n")
        for name in blocks:
            handle.write(f'hier_block -module "{name}"\n')
    command = ["verilator", "--binary", "--top-module", "scan_shift_tb", "--Mdir", objects,
               "-j", str(args.threads), "--threads", "1", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "--x-assign", "unique", "--x-initial", "unique", "-o", "scan_shift_sim", config] + sources_list
    if blocks:
        command.insert(1, "--hierarchical")
    run(command, os.path.join(work, "build.log"), timeout=args.timeout)
    image = os.path.join(os.path.abspath(objects), "scan_shift_sim")
    for seed in [int(seed) for seed in args.seeds.split(",")]:
        runs.append((f"seed {seed}", [image, "+verilator+rand+reset+2", f"+verilator+seed+{seed}"]))
else:
    image = os.path.abspath(os.path.join(work, "scan_shift.vvp"))
    run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", image] + sources_list,
        os.path.join(work, "build.log"), timeout=args.timeout)
    runs.append(("4-state", ["vvp", "-n", image]))
build_seconds = time.time() - build_started

# check
results = []
failures = []
simulate_seconds = 0.0
for label, command in runs:
    output = os.path.join(work, "scan_out.txt")
    if os.path.exists(output):
        os.remove(output)
    simulate_started = time.time()
    log = os.path.join(work, f"simulate_{label.replace(' ', '_')}.log")
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=work, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            fail(f"simulation ({label}) ran past {args.timeout} s")
    simulate_seconds += time.time() - simulate_started
    with open(log) as handle:
        finished = f"{cycles} cycles done" in handle.read()
    if result.returncode != 0 or not finished or not os.path.isfile(output):
        fail(f"simulation ({label}) did not finish, see {log}")
    with open(output) as handle:
        samples = [line.strip() for line in handle if line.strip()]
    if len(samples) != cycles:
        fail(f"simulation ({label}) wrote {len(samples)} samples, expected {cycles}")
    for chain in range(chain_count):
        source, flops, latches, inverters = chains[chain]
        length = len(flops)
        polarity = inverters % 2
        column = chain_count - 1 - chain
        errors = unknown = 0
        first = None
        for cycle in range(length, cycles):
            seen = samples[cycle][column]
            if seen not in "01":
                unknown += 1
            elif int(seen) != pattern[cycle - length][source] ^ polarity:
                errors += 1
            else:
                continue
            if first is None:
                first = cycle
        status = "pass" if errors == 0 and unknown == 0 else "FAIL"
        results.append((label, chain, source, clocks[chain], length, latches, inverters, cycles - length,
                        errors, unknown, status))
        if status != "pass":
            failures.append(f"chain {chain} ({label}): {errors} wrong and {unknown} unknown bits of "
                            f"{cycles - length}, first at cycle {first}")

# report
lengths = [len(chains[chain][1]) for chain in range(chain_count)]
lines = [f"scan shift {args.level} {args.stage} ({args.simulator})",
         f"netlists {' '.join(netlists)}",
         f"chains {chain_count}, scan flops {len(all_flops)}, flops without scan {len(other_flops)}, "
         f"length min {min(lengths)} max {max(lengths)}, cycles {cycles}",
         f"build {build_seconds:.0f} s, simulation {simulate_seconds:.0f} s, total {time.time() - started:.0f} s",
         "",
         f"{'run':<8} {'chain':>5} {'scan_in':>7} {'clock':<10} {'flops':>6} {'latches':>7} {'inverting':>9} "
         f"{'checked':>7} {'wrong':>6} {'unknown':>7}  result"]
for label, chain, source, clock, length, latches, inverters, checked, errors, unknown, status in results:
    lines.append(f"{label:<8} {chain:>5} {source:>7} {clock:<10} {length:>6} {latches:>7} {inverters:>9} "
                 f"{checked:>7} {errors:>6} {unknown:>7}  {status}")
lines += [""] + failures
with open(report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
if failures:
    fail(f"{len(failures)} of {len(results)} chain results are wrong, see {report}")
print(f"scan_shift {run_name}: PASS, {chain_count} chains of {min(lengths)} to {max(lengths)} flops")
