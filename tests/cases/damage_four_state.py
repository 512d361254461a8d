#!/usr/bin/env python3
# Damaged RTL copy for the four-state check
#
# Writes corr_result_stream.sv into OUT_DIR with the reset of res_valid removed, which the check must report
# as unknown
# Run as: python3 tests/cases/damage_four_state.py OUT_DIR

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


# Drop the reset of res_valid
rewrite("rtl/top/corr_result_stream.sv", [(
    """    if (!rst_n) begin
      res_valid <= 1'b0;
    end else if (load) begin
      res_valid <= 1'b1;""",
    """    if (load) begin
      res_valid <= 1'b1;""")])
