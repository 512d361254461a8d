# Timing ECO on the routed database, on the parasitics extracted from it
#
# Not yet a stage of the build. A first trial on lane-4 (runs/lane_4.rst) repaired the timing on the SPEF, and its
# detailed route then stopped on a pin with no access point (DRT-1231, cfg_code_freq[60] SE). A second, which
# locks the untouched cells, stopped on the same pin in the first round of its route (run lane-4, second trial):
# the moves of the untouched cells are not the cause. This version also unwires the nets of the cells beside
# each changed one (141 cells changed, 989 nets unwired on lane-5), and stopped on the same pin all the same
# (lane-5, third trial), so the pin's want of access does not come from wires left in place. A retry that read
# the pin from the log found the message not yet written and was taken out.
#
# Global routing's wire model reads the lane's long select nets about 60 ps faster than the extracted route
# (run lane-4), so the last setup, hold and slew misses are mended here, on the SPEF that the final stage wrote:
# repair, legalise the new and resized cells, take the wires off every net whose pins changed or moved, and
# route those nets again, incrementally.

source flow/backend.tcl
source flow/scan_enable.tcl

read_db $out/5_route.odb
read_slow_fast
set ::clock_tree_built 1
read_mode func_h
set_parasitics
dont_use_cells
routing_layers
foreach corner {SS FF} { read_spef -corner $corner $out/final.spef }
report_worst_slack -max
report_worst_slack -min

# Where every cell stands now, to find the nets that the repair touches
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

# Legalise only the new and resized cells: the cells that the repair left alone are locked in place. In the
# first trial every cell was free to move, and the router then stopped on a flop's scan enable pin for which
# it found no access point (DRT-1231, cfg_code_freq[60]).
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

# Take the wires off each net with a new, moved or resized cell on it
set touched [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
# A changed cell also changes the pin access of the cells beside it in its row, whose nets keep their old wires:
# the lane's trials stopped on such a pin (DRT-1231 at cfg_code_freq[60] SE, a net that the repair had not
# touched). The nets of every cell within 0.5 um of a changed one in its row are unwired too.
set units [$block getDbUnitsPerMicron]
set reach [expr {round(0.5 * $units)}]
set bucket_width [expr {2 * $units}]
set rows [dict create]
set changed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  set box [$inst getBBox]
  for {set b [expr {[$box xMin] / $bucket_width}]} {$b <= [$box xMax] / $bucket_width} {incr b} {
    dict lappend rows "[$box yMin],$b" $inst
  }
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    lappend changed $inst
  }
}
set neighbours 0
foreach inst $changed {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  for {set b [expr {$x0 / $bucket_width}]} {$b <= $x1 / $bucket_width} {incr b} {
    if {![dict exists $rows "[$box yMin],$b"]} continue
    foreach other [dict get $rows "[$box yMin],$b"] {
      set obox [$other getBBox]
      if {[$obox xMax] < $x0 || [$obox xMin] > $x1} continue
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [dict exists $touched [$net getName]]} continue
        dict set touched [$net getName] $net
        incr neighbours
      }
    }
  }
}
puts "eco: [llength $changed] cells changed, $neighbours nets added beside them"
set unwired 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr unwired }
}
puts "eco: [dict size $touched] nets touched, $unwired unwired"
global_route -end_incremental

detailed_route -output_drc $out/5_route_eco_drc.rpt -droute_end_iter 6 -verbose 1

set filler_cells [concat {*}[lmap vt {L R SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
filler_placement $filler_cells
global_connect
write_db $out/5_route_eco.odb
