# Lane partition sign-off

include = "signoff/corr_lane.limits.toml"
design = "designs/corr_lane.json"

[files]
synth = "build/corr_lane/synth.v"
odb = "build/corr_lane/final.odb"
gds = "build/corr_lane/final.gds"

[[mode]]
name = "func_h"
sdc = ["sdc/corr_lane_func_h.sdc"]

[[mode]]
name = "func_l"
sdc = ["sdc/corr_lane_func_l.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["sdc/corr_lane_scan_shift.sdc"]

# Port budgets of the registered boundary: each side of a flop-to-flop transfer gets half the period
[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and chained after global placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func_h", "func_l"]
reason = "raw core reset, asserted asynchronously and released by the lane's own reset synchroniser"

# In shift the test mux clocks the core from scan_clk, and the raw reset still clears the clock mux's enable
# synchronisers, the only flops that it reaches there. scan_mode needs no entry: it is held by case analysis in
# every mode and reaches no flop, only the enables of the mux's clock gates.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["scan_shift"]
reason = "raw core reset, held inactive while a test shifts; in shift it reaches only the clock mux's enable synchronisers, which it clears asynchronously"

[[crossing]]
scheme = "synchroniser"
from = ["clk_sel", "u_clock_mux.enable_h_stage1*", "u_clock_mux.enable_l_stage1*"]
gated_by = ["core_rst_n", "clk_sel", "u_clock_mux.enable_h_stage1*", "u_clock_mux.enable_l_stage1*"]
reason = "clock select from the mode controller, taken by the mux's two-stage enable synchronisers on each clock, each qualified by the other side's synchronised enable"
