# Detailed routing

source flow/backend.tcl
source flow/route_report.tcl

read_db $out/5_1_grt.odb
read_slow_fast
set ::clock_tree_built 1
read_mode func_h
set_parasitics
routing_layers

# Route in detail. A route that ends with violations leaves metal that breaks the kit's rules in the GDS:
# gaps under 18 nm beside wire ends on M1 to M3, which the flow's KLayout deck does not measure
# (scripts/checks/metal_spacing.py does; on run lane-11's route stage each of its 224 gaps lay on one of the
# router's Metal Spacing markers), shorts and cut spacing. Where this route gives the level's wires, on the
# top, the router runs for 30 rounds, and flow/route_clean.tcl then routes again the nets of any violation
# left. On the lane this route is only the wiring that the ECO stage extracts; that stage takes every wire off
# and routes the lane again in the same way (flow/eco.tcl), so the lane stops here after 6 rounds and leaves
# what is left in the report. ROUTE_ROUNDS caps the rounds for a run by hand; the build leaves it unset.
set rounds [expr {$design eq "corr_top" ? 30 : 6}]
if {[info exists ::env(ROUTE_ROUNDS)]} { set rounds $::env(ROUTE_ROUNDS) }
detailed_route -output_drc $out/5_route_drc.rpt -droute_end_iter $rounds -verbose 1
route_violations $out/5_route_drc.rpt
write_db $out/5_2_route.odb

# Fill the rows and connect supplies. The placer fills a gap beside a cell only with a filler of the cell's own
# threshold voltage, whose implant layer it continues, so the fillers of all three flavours are given.
set filler_cells [concat {*}[lmap vt {L R SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
filler_placement $filler_cells
global_connect
check_antennas -report_file $out/antenna.rpt
write_db $out/5_route.odb
