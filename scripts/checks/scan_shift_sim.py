#!/usr/bin/env python3
# Scan shift simulation through every chain of a gate-level netlist

import argparse
import collections
import pathlib
import re
import shutil
import time

import cell_models
import netlist
from common import ROOT, run, verdict

NAME = "scan_shift"
MACRO_MODELS = {"fakeram_256x64", "fakeram_256x128", "fakeram7_256x256"}
EXTRA_CYCLES = 64

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="gate-level netlist of the level")
parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST",
                    help="netlist of a hardened block instantiated in the level")
parser.add_argument("--out", default=None)
parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
parser.add_argument("--timeout", type=float, default=3600.0)
args = parser.parse_args()


def fail(reason):
    verdict(NAME, False, reason)


# Read the netlists
start = time.monotonic()
print(f"{NAME}: reading {args.netlist}", flush=True)
if not pathlib.Path(args.netlist).is_file():
    fail(f"cannot run: {args.netlist} not found")
try:
    modules = netlist.parse(args.netlist)
except netlist.ParseError as error:
    fail(f"cannot read {args.netlist}: {error}")
used = {instance.cell for module in modules.values() for instance in module.instances}
tops = [name for name in modules if name not in used]
if len(tops) != 1:
    fail(f"{args.netlist} has {len(tops)} top modules {tops[:4]}")
top = tops[0]
block_files = {}
for item in args.block:
    name, path = item.split("=", 1)
    print(f"{NAME}: reading {path} for {name}", flush=True)
    if not pathlib.Path(path).is_file():
        fail(f"cannot run: {path} not found")
    block_modules = netlist.parse(path)
    if name not in block_modules:
        fail(f"{path} does not define {name}")
    modules.update(block_modules)
    block_files[name] = path
out = ROOT / (args.out or f"build/checks/scan_shift/{top}")
out.mkdir(parents=True, exist_ok=True)

# Look up every kit cell in Liberty
cell_names = {instance.cell for module in modules.values() for instance in module.instances} - set(modules) - MACRO_MODELS
print(f"{NAME}: reading Liberty for {len(cell_names)} kit cells", flush=True)
cells = cell_models.read_cells(cell_names)
empty = set()
for name in cell_names - set(cells):
    pins = {pin for module in modules.values() for instance in module.instances if instance.cell == name
            for pin in instance.pins}
    if pins:
        fail(f"cell {name} is not in the kit's Liberty")
    empty.add(name)


# Connectivity of each module: net bit -> loads, after merging nets joined by assign
class Connections:
    def __init__(self, module):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.parent[self.find(a)] = self.find(b)
        self.loads = collections.defaultdict(list)
        self.drivers = {}
        for instance in module.instances:
            directions = self.directions(instance.cell)
            for pin, bits in instance.pins.items():
                names = self.pin_bits(instance.cell, pin, len(bits))
                for bit, pin_bit in zip(bits, names):
                    if directions.get(pin) == "input":
                        self.loads[self.find(bit)].append((instance, pin_bit))
                    else:
                        self.drivers[self.find(bit)] = (instance, pin_bit)
        self.outputs = {}
        for port, direction in module.ports:
            for bit in module.port_bits(port):
                if direction == "output":
                    self.outputs[self.find(bit)] = bit

    def find(self, bit):
        while bit in self.parent:
            bit = self.parent[bit]
        return bit

    @staticmethod
    def directions(cell):
        if cell in modules:
            return dict(modules[cell].ports)
        if cell in cells:
            return {pin: info["direction"] for pin, info in cells[cell].pins.items()}
        return {}

    @staticmethod
    def pin_bits(cell, pin, width):
        if cell in modules:
            return modules[cell].port_bits(pin)
        return [pin] * width


connections = {}


def connection(name):
    if name not in connections:
        connections[name] = Connections(modules[name])
    return connections[name]


def instance_bit(instance, port_bit):
    """Net bit of a parent connected to a port bit of a block instance."""
    port = re.sub(r"\[\d+\]$", "", port_bit)
    bits = instance.pins.get(port, [])
    return dict(zip(modules[instance.cell].port_bits(port), bits)).get(port_bit)


def next_stage(link, bit):
    """Targets reached from a net through buffers and inverters, each with the inversions on its way."""
    found, queue, seen = [], [(link.find(bit), 0)], set()
    while queue:
        net, inversions = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        port = link.outputs.get(net)
        if port is not None and port.startswith("scan_out"):
            found.append(("port", port, inversions))
        for instance, pin in link.loads.get(net, []):
            cell = cells.get(instance.cell)
            if instance.cell in modules and pin.startswith("scan_in"):
                found.append(("block", (instance, pin), inversions))
            elif cell is not None and pin == "SI" and cell_models.scan_inversion(cell) is not None:
                found.append(("flop", instance, inversions))
            elif cell is not None and cell_models.buffer_inversion(cell) is not None:
                output = instance.pins[cell.outputs()[0]][0]
                queue.append((link.find(output), inversions + cell_models.buffer_inversion(cell)))
    return found


traced = {}


def trace(module_name, start_bit):
    """Flops, inversions and end port of the chain that starts at an input port bit of a module."""
    key = (module_name, start_bit)
    if key in traced:
        return traced[key]
    link = connection(module_name)
    bit, flops, inversions, members, segments = start_bit, 0, 0, [], []
    while True:
        targets = next_stage(link, bit)
        if len(targets) != 1:
            names = [target[1] if target[0] != "flop" else target[1].name for target in targets]
            raise RuntimeError(f"{module_name}: after {flops} flops from {start_bit} the chain reaches "
                               f"{len(targets)} targets {names[:4]}")
        kind, target, path_inversions = targets[0]
        inversions += path_inversions
        if kind == "port":
            result = (flops, inversions % 2, target, members, segments)
            traced[key] = result
            return result
        if kind == "flop":
            if target.name in members:
                raise RuntimeError(f"{module_name}: chain from {start_bit} loops at {target.name}")
            flops += 1
            inversions += cell_models.scan_inversion(cells[target.cell])
            members.append(target.name)
            bit = target.pins[cells[target.cell].outputs()[0]][0]
        else:
            instance, pin = target
            inner_flops, inner_inversions, inner_end, _, _ = trace(instance.cell, pin)
            flops += inner_flops
            inversions += inner_inversions
            segments.append((instance.name, pin, inner_end, inner_flops))
            bit = instance_bit(instance, inner_end)
            if bit is None:
                raise RuntimeError(f"{module_name}: {instance.name}/{inner_end} is not connected")


def scan_flops(module_name):
    """Scan flops of a module, counting those inside blocks once for each instance."""
    total = 0
    for instance in modules[module_name].instances:
        if instance.cell in modules:
            total += scan_flops(instance.cell)
        elif instance.cell in cells and cell_models.scan_inversion(cells[instance.cell]) is not None:
            total += 1
    return total


# Trace every chain from its scan input
module = modules[top]
chain_inputs = [bit for port, direction in module.ports if port.startswith("scan_in") and direction == "input"
                for bit in module.port_bits(port)]
chain_inputs.sort(key=lambda bit: int(re.search(r"\[(\d+)\]$", bit).group(1)) if "[" in bit else 0)
chains = []
for bit in chain_inputs:
    try:
        flops, inversion, end, members, segments = trace(top, bit)
    except RuntimeError as error:
        fail(f"chain from {bit} cannot be traced: {error}")
    through = "".join(f", through {name} {pin} to {inner_end} ({count} flops)" for name, pin, inner_end, count in segments)
    print(f"{NAME}: chain {bit} -> {end}: {flops} flops, {'inverting' if inversion else 'not inverting'}{through}",
          flush=True)
    chains.append((bit, end, flops, inversion))
on_chains = sum(chain[2] for chain in chains)
present = scan_flops(top)
print(f"{NAME}: {on_chains} of {present} scan flops lie on the {len(chains)} chains "
      f"(traced in {time.monotonic() - start:.0f} s)", flush=True)
if on_chains != present or not chains:
    fail(f"{present - on_chains} scan flops are on no chain")
misnamed = [(bit, end) for bit, end, _, _ in chains if bit.replace("scan_in", "") != end.replace("scan_out", "")]
if misnamed:
    fail(f"chains ending on another chain's output: {misnamed[:4]}")

# Write the cell models and the testbench
model_file = out / "cells.v"
with open(model_file, "w") as handle:
    handle.write("// Kit cell models generated from Liberty by scripts/checks/scan_shift_sim.py\n\n")
    for name in sorted(cells):
        handle.write(cell_models.model(cells[name]) + "\n")
    for name in sorted(empty):
        handle.write(f"module {name} ();\nendmodule\n\n")

cycles = 2 * max(chain[2] for chain in chains) + EXTRA_CYCLES
width = {port: len(module.port_bits(port)) for port, _ in module.ports}
connections_text = []
for port, direction in module.ports:
    if direction == "output":
        connections_text.append(f"    .{port}({port if port.startswith('scan_out') else ''})")
    elif port.startswith("scan_in") or port == "scan_clk":
        connections_text.append(f"    .{port}({port})")
    elif port in ("scan_mode", "scan_en"):
        connections_text.append(f"    .{port}(1'b1)")
    elif re.search(r"(rst_n|resetn)$", port):
        connections_text.append(f"    .{port}(1'b1)")
    else:
        connections_text.append(f"    .{port}({width[port]}'d0)")


def declaration(kind, port):
    span = module.ranges.get(port)
    return f"  {kind} {'[%d:%d] ' % span if span else ''}{port};"


def bit_index(bit):
    return int(re.search(r"\[(\d+)\]$", bit).group(1)) if "[" in bit else 0


chain_table = "\n".join(
    f"    length[{n}] = {flops}; invert[{n}] = {inversion}; "
    f"in_bit[{n}] = {bit_index(bit)}; out_bit[{n}] = {bit_index(end)};"
    for n, (bit, end, flops, inversion) in enumerate(chains))
scan_in_port = re.sub(r"\[\d+\]$", "", chains[0][0])
scan_out_port = re.sub(r"\[\d+\]$", "", chains[0][1])
bench = f"""// Scan shift testbench generated by scripts/checks/scan_shift_sim.py

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam integer CHAINS = {len(chains)};
  localparam integer CYCLES = {cycles};

{declaration("reg", scan_in_port)}
{declaration("wire", scan_out_port)}
  reg scan_clk;

  {top} dut (
{(","+chr(10)).join(connections_text)}
  );

  integer length [0:CHAINS-1];
  integer invert [0:CHAINS-1];
  integer in_bit [0:CHAINS-1];
  integer out_bit [0:CHAINS-1];
  reg pattern [0:CHAINS-1][0:CYCLES];
  integer compared [0:CHAINS-1];
  integer mismatches [0:CHAINS-1];
  integer unknown [0:CHAINS-1];
  integer chain;
  integer cycle;
  integer failures;
  reg [31:0] state;
  reg expected;

  initial begin
{chain_table}

    // Fill each chain's pattern from its own xorshift sequence
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      state = 32'h9e3779b9 * (chain + 1);
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknown[chain] = 0;
      for (cycle = 0; cycle <= CYCLES; cycle = cycle + 1) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[chain][cycle] = state[0];
      end
    end

    // Shift: drive before each rising edge, compare after it once the chain is full
    scan_clk = 1'b0;
    {scan_in_port} = 0;
    for (cycle = 1; cycle <= CYCLES; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        {scan_in_port}[in_bit[chain]] = pattern[chain][cycle];
      end
      #5 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= length[chain]) begin
          expected = pattern[chain][cycle - length[chain] + 1] ^ invert[chain];
          compared[chain] = compared[chain] + 1;
          if ({scan_out_port}[out_bit[chain]] !== expected) begin
            mismatches[chain] = mismatches[chain] + 1;
            if ({scan_out_port}[out_bit[chain]] !== 1'b0 && {scan_out_port}[out_bit[chain]] !== 1'b1) begin
              unknown[chain] = unknown[chain] + 1;
            end
            if (mismatches[chain] <= 3) begin
              $display("scan: chain %0d mismatch at cycle %0d: %b, expected %b", chain, cycle,
                       {scan_out_port}[out_bit[chain]], expected);
            end
          end
        end
      end
      if (cycle % 2000 == 0) begin
        $display("scan: cycle %0d of %0d", cycle, CYCLES);
        $fflush;
      end
    end

    failures = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("scan: chain %0d: %0d flops, %0d bits compared, %0d mismatches, %0d unknown", chain, length[chain],
               compared[chain], mismatches[chain], unknown[chain]);
      if (mismatches[chain] != 0 || compared[chain] < length[chain]) begin
        failures = failures + 1;
      end
    end
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
"""
(out / "scan_shift_tb.v").write_text(bench)

# Build and run
sources = [str(model_file), str(out / "scan_shift_tb.v"), args.netlist, *block_files.values()]
macros = {instance.cell for module in modules.values() for instance in module.instances} & MACRO_MODELS
sources += [str(ROOT / "tb/models" / f"{name}.v") for name in sorted(macros)]
print(f"{NAME}: shifting {cycles} cycles through {len(chains)} chains with {args.simulator}", flush=True)
start = time.monotonic()


def echo(line):
    return line.startswith(("scan:", "SCAN", "%Error"))


line_buffered = ["stdbuf", "-oL"] if shutil.which("stdbuf") else []
if args.simulator == "verilator":
    if shutil.which("verilator") is None:
        fail("cannot run: verilator not found")
    code = run(["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                "--top-module", "scan_shift_tb", "-Mdir", str(out / "obj"), "-o", "sim", *sources],
               out / "build.log", args.timeout, echo=lambda line: line.startswith("%Error"))
    if code != 0:
        fail(f"cannot build the simulation (exit {code}, see {out / 'build.log'})")
    built = time.monotonic()
    print(f"{NAME}: build took {built - start:.0f} s", flush=True)
    code = run([str(out / "obj" / "sim")], out / "simulate.log", args.timeout, echo=echo)
else:
    if shutil.which("iverilog") is None:
        fail("cannot run: iverilog not found")
    code = run(["iverilog", "-g2012", "-o", str(out / "sim.vvp"), "-s", "scan_shift_tb", *sources],
               out / "build.log", args.timeout, echo=lambda line: "error" in line)
    if code != 0:
        fail(f"cannot build the simulation (exit {code}, see {out / 'build.log'})")
    built = time.monotonic()
    print(f"{NAME}: build took {built - start:.0f} s", flush=True)
    code = run([*line_buffered, "vvp", "-n", str(out / "sim.vvp")], out / "simulate.log", args.timeout, echo=echo)
seconds = time.monotonic() - built
if code is None:
    fail(f"simulation timed out after {args.timeout:.0f} s")

# Judge the chains
text = (out / "simulate.log").read_text()
results = re.findall(r"scan: chain (\d+): (\d+) flops, (\d+) bits compared, (\d+) mismatches, (\d+) unknown", text)
mismatches = sum(int(result[3]) for result in results)
passed = code == 0 and len(results) == len(chains) and mismatches == 0 and "SCAN PASS" in text
verdict(NAME, passed, f"{len(results)} of {len(chains)} chains ({on_chains} flops) shifted, {mismatches} mismatches "
                      f"in {sum(int(result[2]) for result in results)} bits compared, {args.simulator} "
                      f"build {built - start:.0f} s and simulation {seconds:.0f} s")
