# Global routing

source flow/backend.tcl

read_db $out/4_cts.odb
read_slow_fast
set ::clock_tree_built 1
read_mode func_h
set_parasitics
dont_use_cells
routing_layers

# Route globally and repair on its estimate, with the reserve of flow/common.tcl. The top keeps the smaller
# reserve of run top-3 on M2 and M3, where it routed without overflow in 13 minutes on 13% of its tracks: with
# 0.3 and 0.2 (run top-4) it was still removing overflow after 75 minutes.
routing_reserve
if {$design eq "corr_top"} {
  set_global_routing_layer_adjustment M2-M3 0.1
}
global_route -congestion_iterations 50 -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing
global_route -start_incremental
# Mend the slew and load limits on the global route's wires before timing repair: the lane of run lane-3 was
# routed with 461 pins over the slew limit at sign-off
repair_design
source flow/scan_enable.tcl
free_scan_enable
# The top repairs its worst path only, as at placement: a full pass over its misses, which come from the RTL,
# had not ended after an hour on run top-3
if {$design eq "corr_top"} {
  repair_timing -setup -setup_margin 5 -repair_tns 0
} else {
  repair_timing -setup -setup_margin 5
}
# The top's hold is repaired at the tree stage, with a margin for the global route's later clock arrival:
# here each hold buffer is routed again before the next one is chosen, and run top-5's hold repair at this
# stage placed 271 buffers in about 90 minutes on one thread. The hold that the top misses on this estimate
# (-79.6 ps on 2,001 endpoints in run top-11) stays a listed miss until a repair on the routed database, which
# flow/eco.tcl tries and which is not yet a stage of the build.
if {$design ne "corr_top"} {
  repair_timing -hold -hold_margin 6 -max_buffer_percent 5
}
hold_scan_enable
detailed_placement
check_placement -verbose
global_route -end_incremental
write_db $out/5_1_grt.odb
set stage grt
source flow/report.tcl
