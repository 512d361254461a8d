#!/usr/bin/env python3
# Flat timing across the hierarchy at SS and FF, one OpenSTA session a mode and corner

import argparse
import concurrent.futures
import os
import pathlib
import re
import shutil
import time

from common import ROOT, run, verdict

NAME = "flat_timing"
MODES = ("func_h", "func_l", "scan_shift")
CORNERS = ("SS", "FF")
LANES = 8

# Physical cells without Liberty, which link as empty black boxes
PHYSICAL = re.compile(r"^Warning 19[89]: .* module (TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_[RLS]+ not found")

parser = argparse.ArgumentParser()
parser.add_argument("--level", choices=("corr_top", "corr_lane"), default="corr_top")
parser.add_argument("--top-netlist", default="build/corr_top/final.v")
parser.add_argument("--top-spef", default="build/corr_top/final.spef")
parser.add_argument("--lane-netlist", default="build/corr_lane/final.v")
parser.add_argument("--lane-spef", default="build/corr_lane/final.spef")
parser.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
parser.add_argument("--sdc-dir", default="sdc")
parser.add_argument("--jobs", type=int, default=2)
parser.add_argument("--out", default=None)
parser.add_argument("--timeout", type=float, default=7200.0)
parser.add_argument("--without-spef", action="store_true",
                    help="time without parasitics to try the constraints; the verdict is then always FAIL")
args = parser.parse_args()
out = ROOT / (args.out or f"build/checks/flat_timing/{args.level}")
out.mkdir(parents=True, exist_ok=True)

# Find the tool and the inputs
if shutil.which("sta") is None:
    verdict(NAME, False, "cannot run: sta (OpenSTA) not found")
flow_home = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
if not (flow_home / "platforms/asap7/lib/NLDM").is_dir():
    verdict(NAME, False, f"cannot run: no ASAP7 Liberty under {flow_home}")
netlists = [args.lane_netlist] + ([args.top_netlist] if args.level == "corr_top" else [])
spefs = [args.lane_spef] + ([args.top_spef] if args.level == "corr_top" else [])
missing = [name for name in netlists if not (ROOT / name).is_file()]
if not args.without_spef:
    missing += [name for name in spefs if not (ROOT / name).is_file()]
if missing:
    verdict(NAME, False, f"cannot run: {', '.join(missing)} not found")
sdcs = [f"{args.sdc_dir}/{args.level}_{mode}.sdc" for mode in args.modes]
missing = [name for name in sdcs if not (ROOT / name).is_file()]
if missing:
    verdict(NAME, False, f"cannot run: {', '.join(missing)} not found")
for name in netlists + ([] if args.without_spef else spefs):
    print(f"{NAME}: input {name}", flush=True)
if args.without_spef:
    print(f"{NAME}: timing without parasitics, which can never pass", flush=True)


def session(mode, corner):
    """Run one OpenSTA session and return its results and problems."""
    report = out / f"{mode}_{corner}"
    env = {
        "LEVEL": args.level, "MODE": mode, "CORNER": corner, "REPORT": str(report),
        "TOP_NETLIST": args.top_netlist, "TOP_SPEF": args.top_spef,
        "LANE_NETLIST": args.lane_netlist, "LANE_SPEF": args.lane_spef,
        "NO_SPEF": "1" if args.without_spef else "0", "FLOW_HOME": str(flow_home), "SDC_DIR": args.sdc_dir,
    }
    print(f"{NAME}: {mode} {corner}: starting OpenSTA, log {out / f'{mode}_{corner}.log'}", flush=True)
    start = time.monotonic()
    command = ["env", *[f"{key}={value}" for key, value in env.items()],
               "sta", "-no_init", "-no_splash", "-exit", "scripts/checks/flat_timing.tcl"]
    code = run(command, out / f"{mode}_{corner}.log", args.timeout)
    seconds = time.monotonic() - start
    results, problems, physical = {}, [], 0
    if code is None:
        problems.append(f"timed out after {args.timeout:.0f} s")
    elif code != 0:
        problems.append(f"sta exited with {code}")
    for line in (out / f"{mode}_{corner}.log").read_text(errors="replace").splitlines():
        found = re.match(r"flat: RESULT (\S+) ?(.*)$", line)
        if found:
            results[found.group(1)] = found.group(2)
        elif line.startswith(("flat: check_setup", "flat: input", "flat: clocks", "flat: sdc query")):
            problems.append(line[len("flat: "):])
        elif PHYSICAL.match(line):
            physical += 1
        elif re.match(r"^(Error|Warning)\b", line):
            problems.append(line.strip())
    results["physical"] = str(physical)
    return mode, corner, results, problems, seconds


def slack(text):
    """Slack in ps from a RESULT value, or None when there is no path."""
    value = text.split()[0] if text else "none"
    return None if value in ("none", "INF") else float(value)


# Time every mode and corner
print(f"{NAME}: {args.level}, modes {' '.join(args.modes)}, corners {' '.join(args.corners)}, "
      f"{args.jobs} sessions at a time", flush=True)
jobs = [(mode, corner) for mode in args.modes for corner in args.corners]
failures, rows = [], []
with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
    for mode, corner, results, problems, seconds in pool.map(lambda job: session(*job), jobs):
        label = f"{mode} {corner}"
        if "done" not in results:
            problems.append("the session did not finish its reports")
        if args.level == "corr_top" and results.get("lanes") != str(LANES):
            problems.append(f"{results.get('lanes', 'no')} lane instances found, {LANES} expected")
        if args.without_spef:
            problems.append("no parasitics read")
        for key, meaning in (("unannotated_drivers", "nets without parasitics"),
                             ("partial_drivers", "nets with partial parasitics")):
            if not args.without_spef and results.get(key, "missing") != "0":
                problems.append(f"{results.get(key, 'no count of')} {meaning}")
        for key in ("empty_queries", "check_setup", "multiple_clocks", "unbound_inputs"):
            if results.get(key, "missing") != "0":
                problems.append(f"{key}: {results.get(key, 'no result')}")
        setup, hold = slack(results.get("setup")), slack(results.get("hold"))
        if setup is None or hold is None:
            problems.append("no constrained setup or hold path")
        # Put negative slack first, so that it shows among the first problems printed
        if hold is not None and hold < 0:
            problems.insert(0, f"hold slack {hold:.1f} ps at {results['hold'].split()[1]}")
        if setup is not None and setup < 0:
            problems.insert(0, f"setup slack {setup:.1f} ps at {results['setup'].split()[1]}")
        setup_text = f"{setup:.1f}" if setup is not None else "none"
        hold_text = f"{hold:.1f}" if hold is not None else "none"
        print(f"{NAME}: {label}: setup {setup_text} ps, hold {hold_text} ps, {results['physical']} taps and fillers "
              f"linked as empty cells ({seconds:.0f} s)", flush=True)
        for problem in problems[:12]:
            print(f"{NAME}:   {label}: {problem}", flush=True)
        if len(problems) > 12:
            print(f"{NAME}:   {label}: {len(problems) - 12} more, see {out}/{mode}_{corner}.log", flush=True)
        failures += [f"{label}: {problem}" for problem in problems]
        rows.append((mode, corner, setup_text, hold_text, "FAIL" if problems else "PASS"))

# Write the table
with open(out / "slack.txt", "w") as table:
    table.write(f"{'mode':<12}{'corner':<8}{'setup ps':>10}{'hold ps':>10}  result\n")
    for mode, corner, setup_text, hold_text, result in rows:
        table.write(f"{mode:<12}{corner:<8}{setup_text:>10}{hold_text:>10}  {result}\n")
print((out / "slack.txt").read_text(), end="", flush=True)

setups = [float(row[2]) for row in rows if row[2] != "none"]
holds = [float(row[3]) for row in rows if row[3] != "none"]
figure = (f"{args.level} worst setup {min(setups):.1f} ps, worst hold {min(holds):.1f} ps" if setups and holds
          else f"{args.level} no slack measured")
verdict(NAME, not failures, f"{figure} over {len(rows)} mode and corner sessions, {len(failures)} problems")
