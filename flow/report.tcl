# Timing and area report of the loaded design

set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func_h"}]
if {![info exists stage]} {
  set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
}
switch $stage {
  grt { estimate_parasitics -global_routing }
  route { }
  default { estimate_parasitics -placement }
}
set metrics [open $out/metrics_${stage}_$mode.txt w]

# Worst and total slack of each clock at the slow corner
foreach clock [get_clocks *] {
  set name [get_name $clock]
  foreach side {max min} {
    set ends [find_timing_paths -path_delay $side -path_group $name -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
    set total 0.0
    foreach end $ends { set total [expr {$total + [get_property $end slack]}] }
    set worst [find_timing_paths -path_delay $side -path_group $name -group_path_count 1]
    set slack [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "none"}]
    puts $metrics "$side $name wns $slack tns $total violations [llength $ends]"
    puts "timing: $mode $side $name worst $slack tns $total endpoints [llength $ends]"
  }
}

# Area and utilisation
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($unit * $unit)}]
  incr cells
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($unit * $unit)}]
puts $metrics "cells $cells cell_area $cell_area core_area $core_area utilisation [expr {100.0 * $cell_area / $core_area}]"
close $metrics

# Worst paths for the RTL owners
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $out/paths_${stage}_${mode}_ends.txt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $out/paths_${stage}_$mode.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical_${stage}_$mode.txt
check_setup -verbose > $out/check_setup_${stage}_$mode.txt
