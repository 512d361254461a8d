# Clock insertion delay and skew of a routed level

source flow/common.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set report $::env(REPORT)
# Read the routed level, or a level with its tree built for an estimate before routing
set stage_db [expr {[info exists ::env(STAGE_DB)] ? $::env(STAGE_DB) : "final.odb"}]
read_db $out/$stage_db
read_corner $corner
set ::clock_tree_built 1
read_mode $mode
set_parasitics
if {$stage_db eq "final.odb"} {
  read_spef $out/final.spef
} else {
  estimate_parasitics -placement
}
puts "clock_tree: $design $mode $corner"

# Take the core clock of the mode, from its pin, with the derates on
set clock [dict get {func_h clk_h func_l clk_l scan_shift scan_clk} $mode]
set sinks {}
# Only the registers of that clock: the top's bus and sample domains have trees of their own, and counted with
# the core's they made the top's skew read from a bus bridge register at 142.8 ps (run top-11, first reading)
foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
  if {[get_property $pin lib_pin_name] ne "CLK"} continue
  set cell [get_cells -of_objects $pin]
  if {[string match ICG* [get_property $cell ref_name]]} continue
  # Leave out the muxes' own enable synchronisers, which sit on the raw clocks ahead of the mux
  if {[string match *u_clock_mux.* [get_full_name $cell]]} continue
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq ""} continue
  lappend sinks [list [get_full_name $pin] $late $early]
}
# Add the SRAM clock pins of the top
foreach pin [get_pins -quiet -hierarchical */clk -filter "direction == input"] {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq ""} continue
  lappend sinks [list [get_full_name $pin] $late $early]
}
if {[llength $sinks] == 0} { error "clock_tree: no clocked register found" }

# Insertion is the latest arrival, skew the latest less the earliest
set latest [lindex [lsort -real -index 1 -decreasing $sinks] 0]
set earliest [lindex [lsort -real -index 2 $sinks] 0]
set mean 0.0
foreach sink $sinks { set mean [expr {$mean + [lindex $sink 1]}] }
set mean [expr {$mean / [llength $sinks]}]
set skew [expr {[lindex $latest 1] - [lindex $earliest 2]}]
set file [open $report w]
puts $file [format "sinks %d" [llength $sinks]]
puts $file [format "insertion_ps %.1f %s" [lindex $latest 1] [lindex $latest 0]]
puts $file [format "earliest_ps %.1f %s" [lindex $earliest 2] [lindex $earliest 0]]
puts $file [format "mean_ps %.1f" $mean]
puts $file [format "skew_ps %.1f" $skew]
puts [format "clock_tree: %d sinks, insertion %.1f ps, mean %.1f ps, skew %.1f ps" [llength $sinks] [lindex $latest 1] $mean $skew]

# At the top, add each lane's own figures of the same mode and corner to its clock pin's arrival
if {$design eq "corr_top"} {
  set lane_file [open $::env(LANE_REPORT)]
  array set lane {}
  foreach line [split [read $lane_file] \n] {
    if {[llength $line] >= 2} { set lane([lindex $line 0]) [lindex $line 1] }
  }
  close $lane_file
  foreach key {insertion_ps earliest_ps} {
    if {![info exists lane($key)]} { error "clock_tree: no $key in $::env(LANE_REPORT)" }
  }
  set pins [get_pins -of_objects [get_cells -filter "ref_name == corr_lane" *] -filter "lib_pin_name == $clock"]
  if {[llength $pins] != 8} { error "clock_tree: [llength $pins] lane clock pins found, 8 expected" }
  set pin_late {}
  set pin_early {}
  foreach pin $pins {
    lappend pin_late [get_property $pin arrival_max_rise]
    lappend pin_early [get_property $pin arrival_min_rise]
  }
  set pin_late [lindex [lsort -real -decreasing $pin_late] 0]
  set pin_early [lindex [lsort -real $pin_early] 0]
  set lane_latest [expr {$pin_late + $lane(insertion_ps)}]
  set lane_earliest [expr {$pin_early + $lane(earliest_ps)}]
  set top_latest [lindex $latest 1]
  set top_earliest [lindex $earliest 2]
  set between [expr {max($lane_latest - $top_earliest, $top_latest - $lane_earliest)}]
  puts $file [format "lane_pin_late_ps %.1f" $pin_late]
  puts $file [format "lane_pin_early_ps %.1f" $pin_early]
  puts $file [format "through_lane_insertion_ps %.1f" $lane_latest]
  puts $file [format "lane_top_skew_ps %.1f" $between]
  puts [format "clock_tree: lane pins %.1f to %.1f ps, insertion through a lane %.1f ps, lane to top skew %.1f ps" \
    $pin_early $pin_late $lane_latest $between]
}
close $file
