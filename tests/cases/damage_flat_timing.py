#!/usr/bin/env python3
# Damaged lane SPEF for the flat timing check: the dump_valid port net carries 100,000 times its capacitance
#
# Run as: python3 tests/cases/damage_flat_timing.py LANE_SPEF OUT_SPEF

import pathlib
import re
import sys

NET = "dump_valid"
FACTOR = 1e5

lines = pathlib.Path(sys.argv[1]).read_text().splitlines(keepends=True)

# Find the net's name as written, through the name map if there is one
names = {NET}
for line in lines:
    if line.startswith("*PORTS"):
        break
    found = re.match(r"^(\*\d+)\s+(\S+)", line)
    if found and found.group(2).replace("\\", "") == NET:
        names.add(found.group(1))

# Scale the total and every ground and coupling capacitance of that net
damaged, inside, section, scaled = [], False, None, 0
for line in lines:
    found = re.match(r"^\*D_NET\s+(\S+)\s+(\S+)", line)
    if found:
        inside = found.group(1) in names
        section = None
        if inside:
            line = f"*D_NET {found.group(1)} {float(found.group(2)) * FACTOR:g}\n"
    elif line.startswith("*"):
        section = line.split()[0] if line.strip() else section
        if section == "*END":
            inside = False
    elif inside and section == "*CAP" and line.strip():
        fields = line.split()
        fields[-1] = f"{float(fields[-1]) * FACTOR:g}"
        line = " ".join(fields) + "\n"
        scaled += 1
    damaged.append(line)

if scaled == 0:
    sys.exit(f"damage: no capacitance of net {NET} found in {sys.argv[1]}")
pathlib.Path(sys.argv[2]).parent.mkdir(parents=True, exist_ok=True)
pathlib.Path(sys.argv[2]).write_text("".join(damaged))
print(f"damage: {scaled} capacitances of net {NET} multiplied by {FACTOR:g}")
