#!/usr/bin/env python3
# Insertion delay and skew against the requirements' limits

import argparse
import pathlib
import sys

NAME = "clock_tree"

# Limits of the Cluj-CORR requirements, item 7, in ps
INSERTION_LIMIT = 595.0
SKEW_LIMIT = 80.0
LANE_TOP_LIMIT = 100.0


def read_report(path):
    """Figures of one clock_tree.tcl report, by key."""
    if not path.exists():
        raise SystemExit(f"{NAME}: FAIL {path} is missing")
    figures = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) < 2:
            raise SystemExit(f"{NAME}: FAIL unparsed line in {path}: {line!r}")
        try:
            figures[words[0]] = float(words[1])
        except ValueError:
            raise SystemExit(f"{NAME}: FAIL unparsed figure in {path}: {line!r}")
    return figures


parser = argparse.ArgumentParser()
parser.add_argument("--lane", nargs="+", type=pathlib.Path, default=[], help="lane reports")
parser.add_argument("--top", nargs="+", type=pathlib.Path, default=[], help="top reports")
args = parser.parse_args()
if not args.lane and not args.top:
    raise SystemExit(f"{NAME}: FAIL no report given")

# Judge each report
failures = 0
for kind, paths in (("lane", args.lane), ("top", args.top)):
    for path in paths:
        figures = read_report(path)
        needed = ["skew_ps", "insertion_ps"] + (["through_lane_insertion_ps", "lane_top_skew_ps"] if kind == "top" else [])
        missing = [key for key in needed if key not in figures]
        if missing:
            raise SystemExit(f"{NAME}: FAIL {path} lacks {', '.join(missing)}")
        checks = [("skew within the level", figures["skew_ps"], SKEW_LIMIT)]
        if kind == "top":
            checks.append(("insertion from the block pin through a lane", figures["through_lane_insertion_ps"],
                           INSERTION_LIMIT))
            checks.append(("insertion from the block pin to a top register", figures["insertion_ps"],
                           INSERTION_LIMIT))
            checks.append(("skew between lane and top", figures["lane_top_skew_ps"], LANE_TOP_LIMIT))
        for label, value, limit in checks:
            verdict = "pass" if value <= limit else "FAIL"
            failures += verdict == "FAIL"
            print(f"{NAME}: {verdict}  {path.stem} {label} {value:.1f} ps, limit {limit:.0f} ps")

print(f"{NAME}: {'FAIL' if failures else 'PASS'} {failures} figures over their limits")
sys.exit(1 if failures else 0)
