# Clock insertion delay and skew of a routed level

source flow/common.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set report $::env(REPORT)
read_db $out/final.odb
read_corner $corner
set ::clock_tree_built 1
read_mode $mode
set_parasitics
read_spef $out/final.spef
puts "clock_tree: $design $mode $corner"

# Take the functional clock of the mode, from its pin, with the derates on
set clock [expr {$mode eq "func_l" ? "clk_l" : "clk_h"}]
set sinks {}
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_cells -of_objects $pin]
  if {[string match ICG* [get_property $cell ref_name]]} continue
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
close $file
puts [format "clock_tree: %d sinks, insertion %.1f ps, mean %.1f ps, skew %.1f ps" [llength $sinks] [lindex $latest 1] $mean $skew]
