# Clock arrival at the result port registers and the slack of the paths from res_ready, on a routed top
#
# The integration notes (doc/integration.rst, result stream receiver clock) give the receiver the clock
# arrival at the registers that drive res_data, res_valid and res_mode. This reads it from the routed top and
# its extracted SPEF in one mode and corner: the earliest, mean and latest arrival of the rising edge at those
# registers' clock pins, and the worst setup and hold slack of the paths from res_ready.
# Run by make result-port, one mode and corner a session.

source flow/common.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
read_db $out/final.odb
read_corner $corner
set ::clock_tree_built 1
read_mode $mode
set_parasitics
read_spef $out/final.spef

# The registers that drive the result outputs, found through buffers and inverters only
set block [ord::get_db_block]
set registers {}
set constant 0
foreach bterm [$block getBTerms] {
  if {![regexp {^(res_data\[[0-9]+\]|res_valid|res_mode)$} [$bterm getName]]} continue
  set net [$bterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "result_port: [$bterm getName] has no driving cell" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      if {[lsearch -exact $registers [$inst getName]] < 0} { lappend registers [$inst getName] }
      break
    }
    # A constant bit of the result word has no register
    if {[string match TIE* $master]} {
      incr constant
      break
    }
    if {![regexp {^(BUF|INV|HB)} $master]} { error "result_port: [$bterm getName] is driven by $master, not a register" }
    set net [[$inst findITerm A] getNet]
  }
}
set arrivals {}
foreach name $registers {
  set pin [get_pins -quiet $name/CLK]
  if {[llength $pin] != 1} { error "result_port: no clock pin on $name" }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} { error "result_port: no clock arrival at $name/CLK" }
  lappend arrivals $arrival
}
if {[llength $arrivals] == 0} { error "result_port: no clocked register drives the result outputs" }
set sorted [lsort -real $arrivals]
set total 0.0
foreach arrival $arrivals { set total [expr {$total + $arrival}] }
set report [open $::env(REPORT) w]
puts $report [format "mode %s corner %s" $mode $corner]
puts $report [format "result_registers %d" [llength $arrivals]]
puts $report [format "constant_outputs %d" $constant]
puts $report [format "arrival_earliest_ps %.1f" [lindex $sorted 0]]
puts $report [format "arrival_mean_ps %.1f" [expr {$total / [llength $arrivals]}]]
puts $report [format "arrival_latest_ps %.1f" [lindex $sorted end]]
foreach {kind delay} {setup max hold min} {
  set path [find_timing_paths -from [get_ports res_ready] -path_delay $delay -group_path_count 1]
  if {[llength $path] == 0} { error "result_port: no $kind path from res_ready" }
  puts $report [format "res_ready_%s_slack_ps %.1f %s" $kind [get_property [lindex $path 0] slack] \
    [get_full_name [get_property [lindex $path 0] endpoint]]]
}
close $report
report_checks -from [get_ports res_ready] -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1
