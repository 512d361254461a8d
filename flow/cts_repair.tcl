# Timing repair on the built tree

source flow/backend.tcl

read_db $out/4_1_tree.odb
read_slow_fast

# Read the constraints again with propagated clocks, so that port budgets follow the tree's mean arrival
set ::clock_tree_built 1
read_mode func_h
set_parasitics
dont_use_cells
routing_layers

# The top repairs on a global route's wires: on the placement estimate its trunks reach the lane clock pins
# 115 ps sooner at FF than on the global route of the same database (239.6 against 355.1 ps at u_lane_4, run
# top-5), so hold met at the tree stage came back as -114.5 ps at the lanes' sample inputs after global routing,
# and its repair there ran for about 90 minutes on one thread. The lane keeps the placement estimate.
if {$design eq "corr_top"} {
  routing_reserve
  set_global_routing_layer_adjustment M2-M3 0.1
  global_route -congestion_iterations 50
  estimate_parasitics -global_routing
  global_route -start_incremental
} else {
  estimate_parasitics -placement
}

# Mend the slew and load limits first: the tree stage chains the flops again, and the new scan wires made
# slews of up to 1.55 ns on the top (run top-5), which the timing repair leaves alone
repair_design

# Free scan_en, so that shift paths get hold repair on the same tree
source flow/scan_enable.tcl
free_scan_enable

# Repair setup, then hold with a margin of 6 ps for the flat reading at the top, which reads hold inside a
# block a few ps worse than the block alone
# The top repairs its worst path only, as at global routing: the full pass over its 3,220 misses at the tree,
# which come from the RTL, took 80 minutes of run top-4
if {$design eq "corr_top"} {
  repair_timing -setup -setup_margin 10 -repair_tns 0
} else {
  repair_timing -setup -setup_margin 10
}
repair_timing -hold -hold_margin 6 -max_buffer_percent 20
hold_scan_enable

detailed_placement
check_placement -verbose
if {$design eq "corr_top"} { global_route -end_incremental }
global_connect
write_db $out/4_cts.odb

set stage cts
source flow/report.tcl
