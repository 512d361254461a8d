#!/usr/bin/env python3
"""Append one row to runs/runs.csv from a level's placement reports."""
import argparse
import csv
import pathlib
import re

FIELDS = ["run", "level", "stage", "mode", "clock", "wns_ps", "tns_ps", "hold_ps", "overflow", "drc",
          "cells", "cell_area_um2", "utilisation_pct", "record"]

parser = argparse.ArgumentParser()
parser.add_argument("build")
parser.add_argument("run")
parser.add_argument("--stage", default="place")
parser.add_argument("--record", default="")
parser.add_argument("--level", default="")
args = parser.parse_args()

build = pathlib.Path(args.build)
level = args.level or build.name
log = (build / f"{args.stage}.log").read_text()
overflows = re.findall(r"^\s*\d+\s*\|\s*([01]\.\d+)\s*\|\s*[\d.]+e[+-]\d+", log, re.M)
overflow = overflows[-1] if overflows else ""

rows = []
for metrics in sorted(build.glob(f"metrics_{args.stage}_*.txt")):
    mode = metrics.stem.split(f"metrics_{args.stage}_")[1]
    slack, hold, area = {}, {}, {}
    for line in metrics.read_text().splitlines():
        words = line.split()
        if words[0] in ("max", "min"):
            target = slack if words[0] == "max" else hold
            target[words[1]] = (words[3], words[5])
        elif words[0] == "cells":
            area = dict(zip(words[::2], words[1::2]))
    for clock, (wns, tns) in slack.items():
        if wns == "none":
            continue
        rows.append({"run": args.run, "level": level, "stage": args.stage, "mode": mode, "clock": clock,
                     "wns_ps": f"{float(wns):.1f}", "tns_ps": f"{float(tns):.1f}",
                     "hold_ps": f"{float(hold[clock][0]):.1f}" if hold.get(clock, ("none",))[0] != "none" else "",
                     "overflow": overflow, "drc": "", "cells": area.get("cells", ""),
                     "cell_area_um2": f"{float(area.get('cell_area', 0)):.0f}",
                     "utilisation_pct": f"{float(area.get('utilisation', 0)):.1f}", "record": args.record})

table = pathlib.Path("runs/runs.csv")
new = not table.exists()
with table.open("a", newline="") as handle:
    writer = csv.DictWriter(handle, fieldnames=FIELDS)
    if new:
        writer.writeheader()
    writer.writerows(rows)
for row in rows:
    print("record:", ", ".join(f"{k}={v}" for k, v in row.items() if v))
