# Clock trunks from the south-centre pins to the lanes

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]

# Find the lanes, west to east
set lanes [lmap name [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "corr_lane"} continue
  $inst getName
}]] {$block findInst $name}]

# Place a trunk buffer at a point in um, firm, and return it
proc trunk_buffer {name x y in_net} {
  global block unit trunk_master
  set inst [odb::dbInst_create $block $trunk_master $name]
  $inst setLocation [expr {round($x * $unit)}] [expr {round($y * $unit)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $in_net
  set out [odb::dbNet_create $block ${name}_out]
  $out setSigType CLOCK
  [$inst findITerm Y] connect $out
  return $inst
}

# Lay repeaters at equal steps along a straight run from one point to another, and return the last net.
# A 212 um arm took 113 to 140 ps in one stage at the slow corner, and a repeater every 80 um cost 32 ps a
# stage. One every 120 um brought the lane pins to 321-324 ps, against 303-331 ps with none.
set repeater_step 120.0
proc run_repeaters {name x0 y0 x1 y1 in_net} {
  global repeater_step
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {int($length / $repeater_step)}]
  set net $in_net
  for {set index 1} {$index <= $count} {incr index} {
    set fraction [expr {double($index) / ($count + 1)}]
    set x [expr {$x0 + $fraction * ($x1 - $x0)}]
    set y [expr {$y0 + $fraction * ($y1 - $y0)}]
    set net [[[trunk_buffer ${name}_repeater_$index $x $y $net] findITerm Y] getNet]
  }
  return $net
}

# Build one clock's tree: a root at the pin, a run north to the centre of the lane row, then a balanced
# binary tree of equal arms along the row down to a leaf beside each lane's pin. The three clocks share
# the shape, offset by their pins' pitch, so clk_h and clk_l form a mirrored pair.
proc build_trunk {clock} {
  global block unit lanes
  set port [$block findBTerm $clock]
  set port_net [$port getNet]
  set pins [lmap lane $lanes {$lane findITerm $clock}]
  set xs [lmap pin $pins {expr {[[$pin getBBox] xCenter] / double($unit)}}]
  set lane_bottom [expr {[[[lindex $lanes 0] getBBox] yMin] / double($unit)}]
  set row_y [expr {$lane_bottom - 8.1}]
  set port_x [expr {[[$port getBBox] xCenter] / double($unit)}]

  # Take the lane pins off the port net; the top's own loads stay on it
  foreach pin $pins { $pin disconnect }

  # Root at the pin and the run north
  set root [trunk_buffer ${clock}_trunk_root $port_x 2.16 $port_net]
  set centre_x [expr {([lindex $xs 0] + [lindex $xs end]) / 2.0}]
  set run_net [run_repeaters ${clock}_trunk_north $port_x 2.16 $port_x $row_y [[$root findITerm Y] getNet]]
  set level [list [trunk_buffer ${clock}_trunk_centre $centre_x $row_y $run_net]]
  set level_x [list $centre_x]
  set spans [list [lindex $xs 0] [lindex $xs end]]

  # Split each span in two until one lane is left in each
  set groups [list $xs]
  set depth 0
  while {[llength [lindex $groups 0]] > 1} {
    set next_level {}
    set next_x {}
    set next_groups {}
    foreach buffer $level parent_x $level_x group $groups {
      set half [expr {[llength $group] / 2}]
      foreach part [list [lrange $group 0 [expr {$half - 1}]] [lrange $group $half end]] side {w e} {
        set x [expr {([lindex $part 0] + [lindex $part end]) / 2.0}]
        set name ${clock}_trunk_[incr depth]_$side
        set arm_net [run_repeaters $name $parent_x $row_y $x $row_y [[$buffer findITerm Y] getNet]]
        lappend next_level [trunk_buffer ${name}_[llength $next_level] $x $row_y $arm_net]
        lappend next_x $x
        lappend next_groups $part
      }
    }
    set level $next_level
    set level_x $next_x
    set groups $next_groups
  }

  # Each leaf drives one lane pin
  foreach buffer $level pin $pins {
    $pin connect [[$buffer findITerm Y] getNet]
  }
  set count [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] ${clock}_trunk*]]
  puts "trunk: $clock built with $count buffers to [llength $pins] lanes"
}

foreach clock {clk_h clk_l scan_clk} { build_trunk $clock }
