#!/usr/bin/env python3
# Damaged RTL copies for the four-state check
#
# Writes two files into OUT_DIR:
#   corr_result_stream.sv  with the reset of res_valid removed, which the check must report as unknown
#   corr_aiding_rotator.sv with its packed digit arrays indexed through flat copies, only because Icarus 13
#                          cannot elaborate a variable index into an outer packed dimension (booth[k][2])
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

# Index the digit arrays through flat copies
rewrite("rtl/top/corr_aiding_rotator.sv", [
    ("""    logic low;
    for (int k = 0; k < 4; k++) begin
      low = (k == 0) ? 1'b0 : value[2 * k - 1];
      booth[k][2] = value[2 * k + 1];
      booth[k][1] = value[2 * k] ^ low;
      booth[k][0] = (value[2 * k + 1] && !value[2 * k] && !low)
                    || (!value[2 * k + 1] && value[2 * k] && low);
    end""",
     """    logic low;
    logic [11:0] flat;
    for (int k = 0; k < 4; k++) begin
      low = (k == 0) ? 1'b0 : value[2 * k - 1];
      flat[3 * k + 2] = value[2 * k + 1];
      flat[3 * k + 1] = value[2 * k] ^ low;
      flat[3 * k] = (value[2 * k + 1] && !value[2 * k] && !low)
                    || (!value[2 * k + 1] && value[2 * k] && low);
    end
    booth = flat;"""),
    ("""    ones = '0;
    for (int k = 0; k < 4; k++) begin
      ones[2 * k +: 2] = 2'(first[k][2]) + 2'(second[k][2] ^ flip) + 2'(k == 3);""",
     """    logic [11:0] first_flat;
    logic [11:0] second_flat;
    first_flat = first;
    second_flat = second;
    ones = '0;
    for (int k = 0; k < 4; k++) begin
      ones[2 * k +: 2] = 2'(first_flat[3 * k + 2]) + 2'(second_flat[3 * k + 2] ^ flip) + 2'(k == 3);"""),
])
