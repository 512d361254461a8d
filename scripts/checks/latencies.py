#!/usr/bin/env python3
# Fixed latencies of the sample and dump paths, measured in Verilator

import argparse
import collections
import re
import shutil
import time

from common import ROOT, design_files, run, verdict

NAME = "latencies"

# Limits of the Cluj-CORR requirements, item 8
SAMPLE_LIMIT = 4
DUMP_LIMIT = 7

parser = argparse.ArgumentParser()
parser.add_argument("--out", default="build/checks/latencies")
parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY")
parser.add_argument("--timeout", type=float, default=1800.0)
args = parser.parse_args()
out = ROOT / args.out
out.mkdir(parents=True, exist_ok=True)

if shutil.which("verilator") is None:
    verdict(NAME, False, "cannot run: verilator not found")
for swap in args.replace:
    print(f"{NAME}: using {swap.split('=', 1)[1]} for {swap.split('=', 1)[0]}", flush=True)

# Build, unless the same command already built the simulator from unchanged files
files = sorted(str(path.relative_to(ROOT)) for path in (ROOT / "tb/models").glob("*.v"))
files += design_files("corr_top", args.replace) + ["tb/corr_latency_probe.sv", "tb/corr_top_latency_tb.sv"]
command = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
           "--timescale", "1ns/1ps", "--top-module", "corr_top_latency_tb", "-Mdir", str(out / "obj"), "-o", "sim",
           *files]
binary = out / "obj" / "sim"
stamp = out / "build.cmd"
fresh = (binary.is_file() and stamp.is_file() and stamp.read_text() == " ".join(command)
         and all((ROOT / name).stat().st_mtime < binary.stat().st_mtime for name in files))
if fresh:
    print(f"{NAME}: reusing {binary.relative_to(ROOT)}", flush=True)
else:
    print(f"{NAME}: building the testbench with Verilator (-j 2)", flush=True)
    start = time.monotonic()
    stamp.unlink(missing_ok=True)
    code = run(command, out / "build.log", args.timeout,
               echo=lambda line: line.startswith("%Error"))
    if code != 0 or not binary.is_file():
        verdict(NAME, False, f"cannot build the testbench (exit {code}, see {out / 'build.log'})")
    stamp.write_text(" ".join(command))
    print(f"{NAME}: build took {time.monotonic() - start:.0f} s", flush=True)

# Simulate
print(f"{NAME}: simulating", flush=True)
start = time.monotonic()
code = run([str(binary)], out / "simulate.log", args.timeout,
           echo=lambda line: line.startswith(("latency: ERROR", "latency: lane", "latency: config", "BENCH")))
seconds = time.monotonic() - start
if code is None:
    verdict(NAME, False, f"simulation timed out after {args.timeout:.0f} s")

# Collect the measurements
samples = collections.defaultdict(list)
dumps = collections.defaultdict(list)
unparsed, errors = [], []
for line in (out / "simulate.log").read_text().splitlines():
    if not line.startswith("latency:"):
        continue
    sample = re.match(r"latency: sample lane=(\d+) turn_cycle=\d+ staging=(-?\d+) input=(-?\d+) cycles=(\d+)$", line)
    dump = re.match(r"latency: dump lane=(\d+) slot=\d+ tap=\d+ epoch=\d+ bank=\d+ row=\d+ cycles=(\d+)$", line)
    if sample:
        samples[int(sample.group(1))].append(int(sample.group(4)))
    elif dump:
        dumps[int(dump.group(1))].append(int(dump.group(2)))
    elif line.startswith("latency: ERROR"):
        errors.append(line)
    elif not re.match(r"latency: (configuring|sync turn|lane \d+: )", line):
        unparsed.append(line)
for line in unparsed[:5]:
    print(f"{NAME}: unparsed line: {line}", flush=True)

# Judge each lane and the lanes together
failures = list(errors) + [f"unparsed line: {line}" for line in unparsed]
if code != 0 or "BENCH PASS" not in (out / "simulate.log").read_text():
    failures.append(f"testbench did not pass (exit {code})")
for lane in range(8):
    if not samples[lane]:
        failures.append(f"lane {lane}: no sample measured")
    elif max(samples[lane]) > SAMPLE_LIMIT:
        failures.append(f"lane {lane}: sample path takes {max(samples[lane])} cycles, limit {SAMPLE_LIMIT}")
    if not dumps[lane]:
        failures.append(f"lane {lane}: no dump word measured")
    elif max(dumps[lane]) > DUMP_LIMIT:
        failures.append(f"lane {lane}: dump path takes {max(dumps[lane])} cycles, limit {DUMP_LIMIT}")
    sample_text = f"{min(samples[lane])} to {max(samples[lane])}" if samples[lane] else "no"
    dump_text = f"{min(dumps[lane])} to {max(dumps[lane])}" if dumps[lane] else "no"
    print(f"{NAME}: lane {lane}: sample to wipe-off {sample_text} cycles over {len(samples[lane])} turns, "
          f"dump to sum write {dump_text} cycles over {len(dumps[lane])} words", flush=True)
sample_values = sorted({value for values in samples.values() for value in values})
dump_values = sorted({value for values in dumps.values() for value in values})
if len(sample_values) > 1:
    failures.append(f"sample path differs between lanes or turns: {sample_values} cycles")
for failure in failures:
    print(f"{NAME}: {failure}", flush=True)

sample_text = "/".join(str(value) for value in sample_values) or "none"
dump_text = f"{max(dump_values)}" if dump_values else "none"
verdict(NAME, not failures,
        f"sample register to wipe-off {sample_text} cycles in all 8 lanes (limit {SAMPLE_LIMIT}, equal), "
        f"dump register to sum write at most {dump_text} cycles (limit {DUMP_LIMIT}) over "
        f"{sum(len(values) for values in dumps.values())} pilot words, simulation {seconds:.1f} s")
