# Top outline, lanes and SRAMs

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

# Find the lanes by their master
set lanes [lmap name [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "corr_lane"} continue
  $inst getName
}]] {$block findInst $name}]
if {[llength $lanes] != 8} { error "floorplan: [llength $lanes] lanes found, 8 expected" }
set lane_master [[lindex $lanes 0] getMaster]
set lane_width [um [$lane_master getWidth]]
set lane_height [um [$lane_master getHeight]]

# Size the die from eight lanes in a row with 10 um channels, four times as wide as high, with a margin of two rows
set channel 10.0
set margin 0.54
set die_width [expr {ceil((8 * $lane_width + 7 * $channel + 2 * $margin) / 0.054) * 0.054}]
set die_height [expr {ceil($die_width / 4.0 / 0.27) * 0.27}]
set core [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
puts [format "floorplan: lane %.3f x %.3f um, die %.3f x %.3f um" $lane_width $lane_height $die_width $die_height]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] -core_area $core
source $platform/openRoad/make_tracks.tcl

# Place the lanes along the north edge, pins down
set lane_top [expr {$die_height - $margin}]
set lane_bottom [expr {$lane_top - $lane_height}]
set x [expr {($die_width - 8 * $lane_width - 7 * $channel) / 2.0}]
foreach lane $lanes {
  place_macro -macro_name [$lane getName] -location [list $x $lane_bottom] -orientation R0
  set x [expr {$x + $lane_width + $channel}]
}

# Make a blockage in um. A soft one keeps out only global placement, so repair can still use it.
proc blockage {x0 y0 x1 y1 {soft 0}} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $unit)}] [expr {round($y0 * $unit)}] \
    [expr {round($x1 * $unit)}] [expr {round($y1 * $unit)}]]
  if {$soft} { $blockage setSoft }
  return $blockage
}

# Keep logic out of the channels between lanes, which carry the sample wires and the grid. The blockages are
# soft, so that the sample input buffers and repeaters can still be legalised there.
set x [expr {($die_width - 8 * $lane_width - 7 * $channel) / 2.0 + $lane_width}]
for {set k 0} {$k < 7} {incr k} {
  blockage $x $lane_bottom [expr {$x + $channel}] $lane_top 1
  set x [expr {$x + $lane_width + $channel}]
}

# Find the SRAMs by master and instance name
array set sram_pattern {metric *g_metric* sum *u_sums* code *u_code_sram* sync *u_secondary_sync*}
proc srams {master pattern count} {
  set block [ord::get_db_block]
  set found [lmap name [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master || ![string match $pattern [$inst getName]]} continue
    $inst getName
  }]] {$block findInst $name}]
  if {[llength $found] != $count} { error "floorplan: [llength $found] $master matching $pattern, $count expected" }
  return $found
}
set survivors [srams fakeram7_256x256 * 3]
set metrics [srams fakeram_256x64 $::sram_pattern(metric) 3]
set sums [srams fakeram_256x64 $::sram_pattern(sum) 4]
set codes [srams fakeram_256x128 $::sram_pattern(code) 4]
set sync [srams fakeram_256x128 $::sram_pattern(sync) 1]

# Columns of SRAMs along the south edge, upright so their M4 pins stay on tracks. R0 faces the pins west
# and MY east. Each group is laid out from an anchor, columns stand back to back in pairs, and a column whose
# pins face its neighbour gets a logic gap. The Viterbi SRAMs start at the west edge and the sync SRAM at the
# east edge. The sum and code SRAMs flank the pins at the south centre, next to the collector and the code
# streamer that use them, with the sums innermost and their pins toward the centre.
set logic_gap 24.0
set pair_gap 2.16
set strip 4.0
set bottom $margin
set pin_half 80.0

# Place one column and the soft strip along its pins; return its width
proc place_column {x orientation insts} {
  global bottom pair_gap strip
  set y $bottom
  set width 0
  foreach inst $insts {
    set master [$inst getMaster]
    set width [expr {max($width, [um [$master getWidth]])}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set y [expr {$y + [um [$master getHeight]] + $pair_gap}]
  }
  set top [expr {$y - $pair_gap}]
  if {$orientation eq "R0"} {
    blockage [expr {$x - $strip}] $bottom $x $top 1
  } else {
    blockage [expr {$x + $width}] $bottom [expr {$x + $width + $strip}] $top 1
  }
  return $width
}

# Lay out columns from an anchor, eastward (1) or westward (-1)
proc place_group {x direction columns} {
  global logic_gap pair_gap
  set previous ""
  foreach {orientation insts} $columns {
    set width [tcl::mathfunc::max {*}[lmap inst $insts {um [[$inst getMaster] getWidth]}]]
    if {$previous ne ""} {
      if {$direction > 0} {
        set facing [expr {$orientation eq "R0" || $previous eq "MY"}]
      } else {
        set facing [expr {$orientation eq "MY" || $previous eq "R0"}]
      }
      set x [expr {$x + $direction * ($facing ? $logic_gap : $pair_gap)}]
    }
    if {$direction > 0} {
      place_column $x $orientation $insts
      set x [expr {$x + $width}]
    } else {
      set x [expr {$x - $width}]
      place_column $x $orientation $insts
    }
    set previous $orientation
  }
}

set centre [expr {$die_width / 2.0}]
place_group [expr {$margin + $pair_gap}] 1 [list \
  MY [lrange $survivors 0 0] \
  R0 [lrange $survivors 1 1] MY [lrange $survivors 2 2] \
  R0 [lrange $metrics 0 1] MY [lrange $metrics 2 2]]
place_group [expr {$centre - $pin_half}] -1 [list \
  MY [lrange $sums 0 1] R0 [lrange $codes 1 1] \
  MY [lrange $codes 0 0]]
place_group [expr {$centre + $pin_half}] 1 [list \
  R0 [lrange $sums 2 3] MY [lrange $codes 2 2] \
  R0 [lrange $codes 3 3]]
place_group [expr {$die_width - $margin - $pair_gap}] -1 [list R0 $sync]

# Guide the staging flops under their lane
# Each flop whose D or QN meets a lane pin, directly or through one buffer or inverter, starts under that
# pin in one of six rows below the lane, firm through global placement and legalised afterwards. Wide nets
# (clocks, resets, scan enable) are passed over.
proc flop_data_pin {iterm} {
  expr {[regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] in {D QN}}
}

# Flops and the x of the lane pin that each one meets
proc pin_flops {lane} {
  set flops {}
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 8} continue
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $lane} continue
      if {[flop_data_pin $other]} {
        dict set flops [$inst getName] $x
        continue
      }
      if {![regexp {^(INV|BUF)} [[$inst getMaster] getName]]} continue
      foreach pin [$inst getITerms] {
        set far [$pin getNet]
        if {$far eq "NULL" || $far eq $net || [$far getSigType] ne "SIGNAL" || [llength [$far getITerms]] > 8} continue
        foreach next [$far getITerms] {
          if {[$next getInst] ne $inst && [flop_data_pin $next]} { dict set flops [[$next getInst] getName] $x }
        }
      }
    }
  }
  return $flops
}

# A flop that meets several lanes is left free
set owners {}
foreach lane $lanes {
  dict for {name x} [pin_flops $lane] { dict lappend owners $name [list [$lane getName] $x] }
}
set site [expr {round(0.054 * $unit)}]
set row_height [expr {round(0.27 * $unit)}]
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
foreach lane $lanes {
  set placed 0
  set top [expr {[[$lane getBBox] yMin] - round(2.16 * $unit)}]
  set top [expr {$top - ($top - round($margin * $unit)) % $row_height}]
  dict for {name entries} $owners {
    if {[llength $entries] != 1 || [lindex $entries 0 0] ne [$lane getName]} continue
    set inst [$block findInst $name]
    set x [expr {[lindex $entries 0 1] - [[$inst getMaster] getWidth] / 2}]
    set x [expr {$x - ($x - round($margin * $unit)) % $site}]
    set y [expr {$top - (1 + $placed % 6) * $row_height}]
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr placed
  }
  puts "floorplan: $placed staging flops start under [$lane getName]"
}
