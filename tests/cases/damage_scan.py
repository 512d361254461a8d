#!/usr/bin/env python3
# Damaged netlist copy for the scan shift simulation: one scan flop's SE tied low
#
# Run as: python3 tests/cases/damage_scan.py NETLIST OUT_NETLIST

import pathlib
import re
import sys

text = pathlib.Path(sys.argv[1]).read_text()

# Take the thousandth scan flop, well inside a chain, and tie its scan enable low
flops = list(re.finditer(r"^ SDFH\w+ (\\\S+ |\S+) \(", text, re.MULTILINE))
if len(flops) < 1000:
    sys.exit(f"damage: only {len(flops)} scan flops in {sys.argv[1]}")
flop = flops[999]
end = text.index(";", flop.end())
instance = text[flop.start():end]
damaged = re.sub(r"\.SE\([^)]*\)", ".SE(1'b0)", instance)
if damaged == instance:
    sys.exit(f"damage: no SE connection on {flop.group(1)}")
pathlib.Path(sys.argv[2]).parent.mkdir(parents=True, exist_ok=True)
pathlib.Path(sys.argv[2]).write_text(text[:flop.start()] + damaged + text[end:])
print(f"damage: SE of {flop.group(1).strip()} tied low")
