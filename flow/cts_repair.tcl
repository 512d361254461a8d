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

# Both levels repair on the placement estimate. The top repaired on a global route's wires in runs top-8 and
# top-9, where each hold buffer is routed again before the next one is chosen: neither hold repair ended in
# more than two hours, while on the placement estimate run top-11 met hold with 2,888 buffers in a 17-minute
# stage. On a global route the top's hold reads worse than on the placement estimate of the same database
# (-79.6 ps on 2,001 endpoints after run top-11's global route); a hold margin of 70 ps here, to cover that,
# ran out of buffers (run top-10: RSZ-0060 after 23,464 buffers on 41,824 endpoints under the margin), so
# the top keeps the margin of 6 ps, and the hold that its global route misses stays listed (flow/global_route.tcl).
estimate_parasitics -placement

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
global_connect
write_db $out/4_cts.odb

set stage cts
source flow/report.tcl
