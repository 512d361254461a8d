# Detailed routing

source flow/backend.tcl

read_db $out/5_1_grt.odb
read_slow_fast
set ::clock_tree_built 1
read_mode func_h
set_parasitics
routing_layers

# Route in detail. The router stops after 6 rounds and leaves what is left in the report, so that a level that
# does not route clean still reaches GDS and sign-off, which count its violations, within a working session. On
# the lane (run lane-3) the rounds took 6 to 13 minutes each and slowed as the violations fell: 35,646 after the
# first pass, 3,811 after round 5, 1,425 after round 9 and 306 after round 14, with 2 of 9 threads busy by then.
# The top, with about four times the lane's instances, is capped at 3 rounds: run top-5's first pass alone took
# 33 minutes on 11 threads and left 98,057 violations, and six rounds would not end within a working session.
# ROUTE_ROUNDS overrides the cap for a run by hand that must end sooner; the build leaves it unset.
set rounds [expr {$design eq "corr_top" ? 3 : 6}]
if {[info exists ::env(ROUTE_ROUNDS)]} { set rounds $::env(ROUTE_ROUNDS) }
detailed_route -output_drc $out/5_route_drc.rpt -droute_end_iter $rounds -verbose 1
write_db $out/5_2_route.odb

# Fill the rows and connect supplies. The placer fills a gap beside a cell only with a filler of the cell's own
# threshold voltage, whose implant layer it continues, so the fillers of all three flavours are given.
set filler_cells [concat {*}[lmap vt {L R SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
filler_placement $filler_cells
global_connect
check_antennas -report_file $out/antenna.rpt
write_db $out/5_route.odb
