#!/usr/bin/env python3
# Top testbench cases

import argparse
import json
import shutil
import sys
import time

sys.path.insert(0, str(__import__("pathlib").Path(__file__).resolve().parent / "checks"))
from common import ROOT, design_files, run, verdict  # noqa: E402

NAME = "bench-cases"

parser = argparse.ArgumentParser()
parser.add_argument("--cases", default="tests/top_cases.txt")
parser.add_argument("--only", action="append", default=[], metavar="CASE")
parser.add_argument("--out", default="build/bench_cases")
parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY")
parser.add_argument("--timeout", type=float, default=600.0)
args = parser.parse_args()
out = ROOT / args.out
out.mkdir(parents=True, exist_ok=True)

if shutil.which("verilator") is None:
    verdict(NAME, False, "cannot run: verilator not found")

# Read the case list: a name, two spaces, then the plusargs
cases = []
for number, line in enumerate((ROOT / args.cases).read_text().splitlines(), 1):
    if not line.strip() or line.startswith("#"):
        continue
    if "  " not in line:
        verdict(NAME, False, f"{args.cases}:{number}: no two spaces between name and plusargs")
    name, plusargs = line.split("  ", 1)
    cases.append((name.strip(), plusargs.split()))
if args.only:
    unknown = set(args.only) - {name for name, _ in cases}
    if unknown:
        verdict(NAME, False, f"no such case: {', '.join(sorted(unknown))}")
    cases = [case for case in cases if case[0] in args.only]
if not cases:
    verdict(NAME, False, f"no case in {args.cases}")
for swap in args.replace:
    print(f"{NAME}: using {swap.split('=', 1)[1]} for {swap.split('=', 1)[0]}", flush=True)

# Build the bench as the sign-off command's bench check does, with the macro models
design = json.loads((ROOT / "designs/corr_top.json").read_text())
files = sorted(str(path.relative_to(ROOT)) for path in (ROOT / "tb/models").glob("*.v"))
files += design_files("corr_top", args.replace) + design["bench"]["files"]
# Compile the generated model lightly: the cases are short, and -O2 took 37 minutes on a loaded machine
command = ["verilator", "--binary", "--timing", "-j", "2", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
           "-Wno-fatal", "-Wno-lint", "-Wno-style",
           "--timescale", "1ns/1ps", "-Itb", "+define+CORR_TOP_CASES", "--top-module", design["bench"]["top"], "-Mdir", str(out / "obj"),
           "-o", "sim", *files]
binary = out / "obj" / "sim"
stamp = out / "build.cmd"
sources = files + sorted(str(path.relative_to(ROOT)) for path in (ROOT / "tb").rglob("*.svh"))
fresh = (binary.is_file() and stamp.is_file() and stamp.read_text() == " ".join(command)
         and all((ROOT / name).stat().st_mtime < binary.stat().st_mtime for name in sources))
if fresh:
    print(f"{NAME}: reusing {binary}", flush=True)
else:
    print(f"{NAME}: building the testbench with Verilator (-j 2)", flush=True)
    start = time.monotonic()
    stamp.unlink(missing_ok=True)
    code = run(command, out / "build.log", 3600, echo=lambda line: line.startswith("%Error"))
    if code != 0 or not binary.is_file():
        verdict(NAME, False, f"cannot build the testbench (exit {code}, see {out / 'build.log'})")
    stamp.write_text(" ".join(command))
    print(f"{NAME}: build took {time.monotonic() - start:.0f} s", flush=True)

# Run each case with the first clock's period, as the bench check does
period = f"+period_ns={design['clocks'][0]['period_ns']}"
failed = []
for name, plusargs in cases:
    start = time.monotonic()
    log = out / f"{name}.log"
    code = run([str(binary), *plusargs, period], log, args.timeout)
    seconds = time.monotonic() - start
    lines = log.read_text(errors="replace").splitlines()
    # Skip the simulator's own report, whose lines begin with "- "
    own = [line for line in lines if not line.startswith("- ")]
    last = own[-1].strip() if own else ""
    bad = [line for line in lines if line.startswith(("BENCH FAIL", "%Error", "%Fatal")) or "$error" in line
           or "Assertion failed" in line]
    if code is None:
        reason = f"timed out after {args.timeout:.0f} s"
    elif code != 0:
        reason = f"exit {code}"
    elif bad:
        reason = bad[0].strip()
    elif last != "BENCH PASS":
        reason = f"last line is not BENCH PASS: {last!r}"
    else:
        reason = ""
    if reason:
        failed.append(name)
        for line in bad[:5]:
            print(f"{NAME}: {name}: {line.strip()}", flush=True)
    print(f"{NAME}: {name}: {'FAIL ' + reason if reason else 'PASS'} ({seconds:.1f} s, {log})",
          flush=True)

verdict(NAME, not failed, f"{len(cases) - len(failed)} of {len(cases)} cases pass"
        + (f", failed: {' '.join(failed)}" if failed else ""))
