#!/usr/bin/env python3
# Damaged RTL copy for the clock mux monitor
#
# Writes corr_clock_mux.sv into OUT_DIR with the clk_l side requesting its clock without waiting for the
# clk_h side to stop, and gating clk_l from the first synchroniser stage, so the clk_l enable rises while
# clk_h still runs. The clock mux monitors (tb/corr_clock_mux_monitor.sv) must then report a runt or an
# overlapping phase.
# Run as: python3 tests/cases/damage_clock_mux.py OUT_DIR

import pathlib
import sys

root = pathlib.Path(__file__).resolve().parents[2]
out = pathlib.Path(sys.argv[1])
out.mkdir(parents=True, exist_ok=True)


def rewrite(name, replacements):
    text = (root / name).read_text()
    for old, new in replacements:
        if old not in text:
            sys.exit(f"damage: {name} no longer contains the text to replace:\n{old}")
        text = text.replace(old, new)
    (out / pathlib.Path(name).name).write_text(text)
    print(f"damage: wrote {out / pathlib.Path(name).name}")


# Drop the wait for clk_h and gate clk_l one synchroniser stage early
rewrite("rtl/common/corr_clock_mux.sv", [
    ("assign request_l = clk_sel & ~enable_h_stage1;", "assign request_l = clk_sel;"),
    ("""    .CLK  (clk_l),
    .ENA  (enable_l_stage1),""",
     """    .CLK  (clk_l),
    .ENA  (enable_l_stage0),"""),
])
