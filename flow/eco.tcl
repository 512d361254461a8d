# Timing ECO on the routed database, on parasitics extracted from it
#
# Global routing's wire model reads the lane's long select nets about 60 ps faster than the extracted route
# (run lane-4), so the last setup, hold and slew misses are mended here, on the routed wires: extract, repair,
# legalise the new and resized cells, take the wires off every signal net and route in detail again on the
# global route's guides, which the repair's incremental global route brings up to date.
#
# Earlier forms unwired only the nets that the repair had touched, and those of the cells beside each changed
# one; their detailed route stopped with DRT-1231 (no access point at cfg_code_freq[60] SE, a net that the
# repair had not touched) on runs lane-4 and lane-5, and with 15,883 more nets unwired (flow/eco_unwire.py) it
# passed that point but was stopped unfinished (runs/lane_5.rst). Routing every net again costs one detailed
# route of the level and leaves no old wire in the way of a changed cell's pins.
#
# Input $out/5_route.odb, output $out/5_3_eco.odb with its own report (stage eco, before the final stage).

source flow/backend.tcl
source flow/route_report.tcl
source flow/scan_enable.tcl

read_db $out/5_route.odb
read_slow_fast
set ::clock_tree_built 1
read_mode func_h
set_parasitics
dont_use_cells
routing_layers

# Extract the routed wires, as the final stage does, and time on the written file
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/5_route.spef
foreach corner {SS FF} { read_spef -corner $corner $out/5_route.spef }
puts "eco: before the repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Where every cell stands now, to find the cells that the repair changes
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental
repair_design
free_scan_enable
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 6 -max_buffer_percent 2
hold_scan_enable

# Legalise only the new and resized cells: the cells that the repair left alone are locked in place
set locked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller] || [$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

set changed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    incr changed
  }
}
if {$changed == 0} { error "eco: the repair changed no cell" }
global_route -end_incremental

# Take the wires off every signal and clock net; the supply nets are special and keep theirs
set unwired 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr unwired }
}
puts "eco: $changed cells new, moved or resized; $unwired nets unwired"

# These wires are the level's, so the router runs for 30 rounds, and flow/route_clean.tcl routes again the nets
# of any violation left (flow/route.tcl says why). In run lane-11 the violations fell from 36,234 after the
# first pass to 606 after round 10, 111 after round 15 and 7 after round 29, and stayed at 7 through round 40
# (about 1 to 4 minutes a round on 12 threads); round 41, one over the whole lane, had not ended after 28
# minutes. ROUTE_ROUNDS caps the rounds for a run by hand; the build leaves it unset.
set rounds 30
if {[info exists ::env(ROUTE_ROUNDS)]} { set rounds $::env(ROUTE_ROUNDS) }
detailed_route -output_drc $out/5_3_eco_drc.rpt -droute_end_iter $rounds -verbose 1
route_violations $out/5_3_eco_drc.rpt

set filler_cells [concat {*}[lmap vt {L R SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
filler_placement $filler_cells
global_connect
check_antennas -report_file $out/antenna_eco.rpt
write_db $out/5_3_eco.odb
