# Split the top's clock gates by the places of the registers that they clock, before the tree builder runs.
#
# The placer spreads a gate's registers along the data paths that read them. On the placed top of run top-18
# each collector channel's 32 hold1 registers spanned x 281 to 466 um, across both code SRAM columns and the
# sum SRAM column, over which no clock wire runs below M5. The tree builder put one gate at the centre of such
# a spread and a tree of its own below it, and the routed branches detoured round the SRAM columns: the
# collector's gated nets were routed up to four times their pin box (clknet_leaf_6_clk 251.5 um on 50.2 um),
# and the latest register, g_channel[21].hold1_stored[16], saw its clock at 1,160.0 ps with 260.4 ps of slew
# at SS (runs/top_18.rst). Here each gate is copied once for each group of nearby registers, the groups found
# by gate_sink_groups of flow/lane_gate_split.tcl (halving at the median of the longer side of their box), and
# each copy is put at its group's centre. Every copy takes the same clock, enable and test-enable nets as the
# gate and keeps its cell, so each register sees the same enable as before. The tree builder then builds a
# short tree below each copy, as it did below each gate.
#
# The clock muxes' own gates drive the muxes' OR cells, not registers, and are left as they are.

source flow/lane_gate_split.tcl

proc split_top_clock_gates {max_size max_span_um} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set span [expr {$max_span_um * $units}]
  set gates 0
  set split 0
  set copies 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]] || [string match *clock_mux* [$inst getName]]} continue
    set out [[$inst findITerm GCLK] getNet]
    if {$out eq "NULL"} { error "gate split: [$inst getName] drives no net" }
    if {[llength [$out getBTerms]] > 0} { error "gate split: [$inst getName] drives a port" }
    set sinks {}
    foreach iterm [$out getITerms] {
      if {![$iterm isInputSignal]} continue
      set box [[$iterm getInst] getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
    if {[llength $sinks] == 0} { error "gate split: [$inst getName] clocks nothing" }
    incr gates
    set groups [gate_sink_groups $sinks $max_size $span]
    if {[llength $groups] > 1} { incr split }
    set number 0
    foreach group $groups {
      if {$number == 0} {
        set gate $inst
      } else {
        set gate [odb::dbInst_create $block $master "[$inst getName]_split$number"]
        set net [odb::dbNet_create $block "[$out getName]_split$number"]
        $net setSigType CLOCK
        foreach pin {CLK ENA SE} {
          set from [[$inst findITerm $pin] getNet]
          if {$from eq "NULL"} { error "gate split: [$inst getName] has no net on $pin" }
          [$gate findITerm $pin] connect $from
        }
        [$gate findITerm GCLK] connect $net
        foreach sink $group {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $net
        }
        incr copies
      }
      set sum_x 0.0
      set sum_y 0.0
      foreach sink $group {
        set sum_x [expr {$sum_x + [lindex $sink 1]}]
        set sum_y [expr {$sum_y + [lindex $sink 2]}]
      }
      set count [llength $group]
      $gate setLocation [expr {round($sum_x / $count - [$master getWidth] / 2.0)}] \
        [expr {round($sum_y / $count - [$master getHeight] / 2.0)}]
      $gate setPlacementStatus PLACED
      incr number
    }
  }
  if {$gates == 0} { error "gate split: no clock gate found" }
  puts [format "gate split: %d of %d clock gates split, %d copies added, at most %d registers and %.0f um apart a group" \
    $split $gates $copies $max_size $max_span_um]
}
