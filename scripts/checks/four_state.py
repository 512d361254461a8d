#!/usr/bin/env python3
# Four-state reset check of corr_top in Icarus Verilog

import argparse
import pathlib
import re
import shutil
import time

from common import ROOT, design_files, run, verdict

NAME = "four_state"

# Icarus messages whose construct is known, for the failure report
CONSTRUCTS = {
    "Array index expressions must be constant here":
        "a variable index into an outer dimension of a packed multidimensional array (x[k][j])",
    "is not allowed in a constant expression":
        "a variable index into an outer dimension of a packed multidimensional array (x[k][j])",
}

# Only widens the sensitivity of an always_comb or always_latch process, which cannot change its result
HARMLESS_SORRY = "constant selects in always_* processes are not fully supported"

parser = argparse.ArgumentParser()
parser.add_argument("--out", default="build/checks/four_state")
parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY")
parser.add_argument("--timeout", type=float, default=1800.0)
args = parser.parse_args()
out = ROOT / args.out
out.mkdir(parents=True, exist_ok=True)

# Find the tools
missing = [tool for tool in ("iverilog", "vvp") if shutil.which(tool) is None]
if missing:
    verdict(NAME, False, f"cannot run: {', '.join(missing)} not found")

files = sorted(str(path.relative_to(ROOT)) for path in (ROOT / "tb/models").glob("*.v"))
files += design_files("corr_top", args.replace) + ["tb/corr_top_xcheck_tb.sv"]
for swap in args.replace:
    print(f"{NAME}: using {swap.split('=', 1)[1]} for {swap.split('=', 1)[0]}", flush=True)

# Compile
print(f"{NAME}: compiling {len(files)} files with iverilog -g2012", flush=True)
start = time.monotonic()
code = run(["iverilog", "-g2012", "-o", str(out / "xcheck.vvp"), "-s", "corr_top_xcheck_tb", *files],
           out / "compile.log", args.timeout)
lines = (out / "compile.log").read_text().splitlines()
errors, sorry, harmless = [], [], 0
for line in lines:
    found = re.match(r"(\S+?):(\d+): (error|sorry): (.*)", line)
    if not found:
        continue
    if found.group(3) == "sorry" and HARMLESS_SORRY in found.group(4):
        harmless += 1
    elif found.group(3) == "sorry":
        sorry.append(found.groups())
    else:
        errors.append(found.groups())
print(f"{NAME}: compile took {time.monotonic() - start:.0f} s, {len(errors)} errors, {len(sorry)} unsupported "
      f"constructs, {harmless} notes on always_* sensitivity", flush=True)

if code != 0 or errors or sorry:
    shown = set()
    for path, number, kind, message in errors + sorry:
        if (path, number, message) in shown:
            continue
        shown.add((path, number, message))
        source = pathlib.Path(ROOT / path)
        text = source.read_text().splitlines()[int(number) - 1].strip() if source.is_file() else ""
        print(f"{NAME}: {path}:{number}: {kind}: {message}", flush=True)
        print(f"{NAME}:     {text}", flush=True)
    constructs = sorted({meaning for _, _, _, message in errors + sorry
                         for key, meaning in CONSTRUCTS.items() if key in message})
    for meaning in constructs:
        print(f"{NAME}: construct Icarus cannot read: {meaning}", flush=True)
    if code is None:
        reason = f"iverilog timed out after {args.timeout:.0f} s"
    else:
        places = sorted({path for path, _, _, _ in errors + sorry})
        reason = f"Icarus cannot elaborate corr_top ({len(errors)} errors, {len(sorry)} unsupported) in {', '.join(places) or 'the log'}"
    verdict(NAME, False, reason)

# Simulate
print(f"{NAME}: simulating", flush=True)
start = time.monotonic()
# Line-buffer vvp so that its progress shows while it runs
line_buffered = ["stdbuf", "-oL"] if shutil.which("stdbuf") else []
code = run([*line_buffered, "vvp", "-n", str(out / "xcheck.vvp")], out / "simulate.log", args.timeout,
           echo=lambda line: line.startswith(("xcheck:", "XCHECK")))
seconds = time.monotonic() - start
text = (out / "simulate.log").read_text()
summary = re.search(r"xcheck: (\d+) control samples, (\d+) result words and (\d+) read beats checked, (\d+) unknown",
                    text)
if code is None:
    verdict(NAME, False, f"simulation timed out after {args.timeout:.0f} s")
if code != 0 or summary is None or "XCHECK PASS" not in text or "XCHECK FAIL" in text:
    unknown = summary.group(4) if summary else "?"
    verdict(NAME, False, f"{unknown} unknown output samples after reset (simulation {seconds:.0f} s, exit {code})")
control, words, reads, unknown = (int(value) for value in summary.groups())
verdict(NAME, unknown == 0 and control > 0,
        f"{unknown} unknown in {control} control-output samples, {words} result words and {reads} read beats "
        f"after each reset (simulation {seconds:.0f} s)")
