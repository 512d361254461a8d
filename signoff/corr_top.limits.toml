# Cluj-CORR top level: the specification's limits

kind = "block"
kit = "asap7"

# Top's own cells, planned 18,000; ceiling twice that
cells = 36000

[limits]
# Static IR drop shared with the lanes: 1.5% here, 1.5% inside a lane
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Clocks by mode. clk_h and clk_l keep their PLL periods in every mode.
# Setup uncertainty is 3% of each period, hold uncertainty 8 ps.
[[timing.clock]]
name = ["clk_h"]
modes = ["func_h", "func_l", "scan_shift"]
period_ns = 0.8146
uncertainty_ns = [0.008, 0.0244]

[[timing.clock]]
name = ["clk_l"]
modes = ["func_h", "func_l", "scan_shift"]
period_ns = 1.6292
uncertainty_ns = [0.008, 0.0489]

[[timing.clock]]
name = ["smp_clk"]
modes = ["func_h", "scan_shift"]
period_ns = 9.7752
uncertainty_ns = [0.008, 0.2933]

[[timing.clock]]
name = ["smp_clk"]
modes = ["func_l"]
period_ns = 19.5503
uncertainty_ns = [0.008, 0.5865]

[[timing.clock]]
name = ["hclk"]
modes = ["func_h", "func_l", "scan_shift"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = ["scan_clk"]
modes = ["func_h", "func_l", "scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Front end, north edge: input delay 45% of the sample clock period
[[timing.port]]
name = ["smp_*"]
modes = ["func_h", "func_l"]
input_pct = [0.0, 45.0]

# Navigation processor bus, south edge
[[timing.port]]
name = ["ahb_*"]
modes = ["func_h", "func_l"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# Result stream on the core clock, south edge
[[timing.port]]
name = ["res_*"]
modes = ["func_h"]
input_ns = [0.0, 0.326]
output_ns = [0.0, 0.367]

[[timing.port]]
name = ["res_*"]
modes = ["func_l"]
input_ns = [0.0, 0.652]
output_ns = [0.0, 0.734]

# Every other clocked port, scan included, and every port in scan shift
[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Sustained workload: one sample per wheel turn of 12 core cycles, no dump lost
[[goal]]
figure = "bench_cycles_per_sample"
max = 12.0

[[goal]]
figure = "bench_dumps_lost"
max = 0
