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
estimate_parasitics -placement

# Free scan_en, so that shift paths get hold repair on the same tree
unset_case_analysis [get_ports scan_en]

# Repair setup, then hold with a margin of 6 ps for the flat reading at the top, which reads hold inside a
# block a few ps worse than the block alone
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 6 -max_buffer_percent 20
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement -verbose
global_connect
write_db $out/4_cts.odb

set stage cts
source flow/report.tcl
