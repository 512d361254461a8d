# Route again the nets of the violations that the detailed route left
#
# The router's last rounds can stall on a few violations: in run lane-11 seven stayed from round 29 to
# round 40 of the ECO's route. This stage takes the wires off each signal net that the router's report names
# at a violation, keeps every other wire in place, and routes those nets again in detail on their guides;
# where violations remain, it repeats with the nets then named, up to three times. It ends with the count of
# violations left ("route: N violations left") and their report, $out/5_4_clean_drc.rpt. Supply nets keep their
# wires: the signal net beside them is the one routed again. In run lane-11 its first pass took 20 minutes
# and cleared one of the seven; the six left lie at the supply grid's via stacks, and routing the same nets
# again put them back in the same places (runs/lane_11.rst).
#
# Input $out/$CLEAN_SOURCE with its report $out/$CLEAN_REPORT (the lane: 5_3_eco.odb, the top: 5_route.odb),
# output $out/5_4_clean.odb.

source flow/backend.tcl
source flow/route_report.tcl

read_db $out/$::env(CLEAN_SOURCE)
read_slow_fast
set ::clock_tree_built 1
read_mode func_h
set_parasitics
routing_layers

# Signal nets that a report names at its violations
proc violation_nets {report} {
  set block [ord::get_db_block]
  set in [open $report]
  set text [read $in]
  close $in
  set names [dict create]
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    dict set names $name 1
  }
  set nets {}
  foreach name [dict keys $names] {
    # the report may escape the brackets of bus bits where the database does not
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {\\[ [ \\] ]} $name]] }
    if {$net eq "NULL"} { error "route_clean: the report names net $name, which the database lacks" }
    if {[$net isSpecial]} continue
    lappend nets $net
  }
  return $nets
}

set report $out/$::env(CLEAN_REPORT)
set count [route_violations $report]
set pass 0
while {$count > 0 && $pass < 3} {
  incr pass
  set nets [violation_nets $report]
  if {[llength $nets] == 0} {
    puts "route_clean: pass $pass: the violations name no signal net"
    break
  }
  set unwired 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr unwired }
  }
  puts "route_clean: pass $pass: $unwired nets unwired, [join [lmap net $nets { $net getName }] { }]"
  set report $out/5_4_clean_drc_$pass.rpt
  detailed_route -output_drc $report -droute_end_iter 20 -verbose 1
  set count [route_violations $report]
}
file copy -force $report $out/5_4_clean_drc.rpt
puts "route_clean: $pass passes"
route_violations $out/5_4_clean_drc.rpt

global_connect
check_antennas -report_file $out/antenna_clean.rpt
write_db $out/5_4_clean.odb
