#!/usr/bin/env python3
# Damaged RTL copies for the latency check
#
# Writes two files into OUT_DIR:
#   corr_top.sv        with one more register on every sample field in front of lane 5 only
#   corr_lane_stage.sv with one more register on the dump path of every lane
# Run as: python3 tests/cases/damage_latencies.py OUT_DIR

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


# Delay the sample into lane 5
rewrite("rtl/top/corr_top.sv", [
    ("  logic [7:0][1:0]   lane_scan_out;\n",
     """  logic [7:0][1:0]   lane_scan_out;
  logic              late_start_5;
  logic [31:0]       late_data_5;
  logic              late_rate_5;
  logic [3:0]        late_skip_5;
  logic              late_sync_5;

  always_ff @(posedge clk) begin
    late_start_5 <= lane_sample_start[5];
    late_data_5 <= lane_sample_data[5];
    late_rate_5 <= lane_sample_rate[5];
    late_skip_5 <= lane_sample_skip[5];
    late_sync_5 <= lane_sample_sync[5];
  end
"""),
    *[(f"    .sample_{field}{' ' * (10 - len(field))}(lane_sample_{field}[5]),",
       f"    .sample_{field}{' ' * (10 - len(field))}(late_{field}_5),")
      for field in ("start", "data", "rate", "skip", "sync")],
])

# Delay every dump word by one cycle
fields = ["slot", "tap", "epoch", "i", "q"]
rewrite("rtl/top/corr_lane_stage.sv", [
    ("  // Stage pulses from the lane\n",
     """  logic        late_valid;
  logic [3:0]  late_slot;
  logic [2:0]  late_tap;
  logic [7:0]  late_epoch;
  logic [25:0] late_i;
  logic [25:0] late_q;

  always_ff @(posedge clk) begin
    late_valid <= rst_n && lane_dump_valid;
    late_slot <= lane_dump_slot;
    late_tap <= lane_dump_tap;
    late_epoch <= lane_dump_epoch;
    late_i <= lane_dump_i;
    late_q <= lane_dump_q;
  end

  // Stage pulses from the lane
"""),
    ("      dump_valid <= lane_dump_valid;", "      dump_valid <= late_valid;"),
    *[(f"    dump_{field} <= lane_dump_{field};", f"    dump_{field} <= late_{field};") for field in fields],
])
