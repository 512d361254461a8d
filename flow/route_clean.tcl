# Route again the nets of the violations that the detailed route left
#
# The router's last rounds can stall on a few violations: in run lane-11 seven stayed from round 29 to
# round 40 of the ECO's route. This stage takes the wires off each signal net that the router's report names
# at a violation, keeps every other wire in place, and routes those nets again in detail on their guides.
# Where violations remain and the pass cut their count, it repeats with the nets then named, up to three
# passes; a pass that cuts nothing ends the stage. Each pass's database is written, and the stage's result is
# the pass with the fewest violations: in run lane-11 the first pass cut seven to six, and a second pass on
# the six read twelve after four of its rounds. The stage ends with the count of violations left
# ("route: N violations left") and their report, $out/5_4_clean_drc.rpt. Supply nets keep their wires: the
# signal net beside them is the one routed again.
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
set best_count $count
set best_db $out/$::env(CLEAN_SOURCE)
set best_report $report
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
  global_connect
  if {$count >= $best_count} {
    puts "route_clean: pass $pass left $count violations, against $best_count before it; the stage ends"
    break
  }
  set best_count $count
  set best_db $out/5_4_clean_pass$pass.odb
  set best_report $report
  write_db $best_db
}
puts "route_clean: $pass passes, the result has $best_count violations ($best_db)"
file copy -force $best_report $out/5_4_clean_drc.rpt
if {$best_db eq "$out/$::env(CLEAN_SOURCE)"} {
  file copy -force $best_db $out/5_4_clean.odb
} else {
  file rename -force $best_db $out/5_4_clean.odb
}
route_violations $out/5_4_clean_drc.rpt
