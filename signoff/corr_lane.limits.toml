# Cluj-CORR lane partition: the specification's limits

kind = "block"
kit = "asap7"

# One lane's cells, planned 26,000; ceiling twice that
cells = 52000

[limits]
# Static IR drop shared with the top: 1.5% inside a lane, 1.5% in the top
ir_drop_pct = 1.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# Clocks by mode. Setup uncertainty is 3% of each period, hold uncertainty 8 ps.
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
name = ["scan_clk"]
modes = ["func_h", "func_l", "scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]
