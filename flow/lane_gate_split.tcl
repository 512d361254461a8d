# Split the lane's clock gates by the places of the registers that they clock, before the tree builder runs.
#
# Each of the 208 slot clock gates clocks one field of one slot, and the placer spreads a field's registers
# along the data path that reads it: on the placed lane of run lane-6 a gate's registers spanned 100 um (x plus
# y, median), nearly the whole lane, with 32 registers at the median. The tree builder moves every gate to the
# centre of its registers and builds a tree of its own below it, so 96 gates sat in one 20 um tile and their
# 2,351 branch buffers crowded the register file, where the detailed router left its violations (runs/lane_3.rst,
# runs/lane_4.rst). Here each gate is copied once for each group of nearby registers, the groups found by
# halving the registers at the median of the longer side of their box, and each copy is put at its group's
# centre. Every copy takes the same clock, enable and test-enable nets as the gate, so the registers see the
# same enable as before; the tree builder then reaches each copy as one sink of the lane's one tree, and builds nothing below
# the copies (flow/cts_split.tcl). Sourced by flow/cts_split.tcl, which is not a stage of the build, and by the
# top's tree stage (flow/corr_top_gate_split.tcl), which takes gate_sink_groups alone.
# Run lane-7 found the detailed router's violations in the same region with the gates split (4,692 after six
# rounds, against 2,324), so the gates' cluster is not their main cause (runs/lane_7.rst).

# Largest group, and the widest (x plus y) that a group of more than one register may span. On lane-6's
# placement these split the 208 gates into 1,186 (1,498 at 16 and 40 um, 2,706 at 12 and 24 um).
set gate_group_size 16
set gate_group_span_um 50.0
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]

proc gate_sink_groups {sinks max_size max_span} {
  set xs [lmap s $sinks { lindex $s 1 }]
  set ys [lmap s $sinks { lindex $s 2 }]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $sinks]
  if {$count <= 1 || ($count <= $max_size && $dx + $dy <= $max_span)} { return [list $sinks] }
  set index [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -real -index $index $sinks]
  set half [expr {$count / 2}]
  return [concat [gate_sink_groups [lrange $sorted 0 [expr {$half - 1}]] $max_size $max_span] \
                 [gate_sink_groups [lrange $sorted $half end] $max_size $max_span]]
}

proc split_clock_gates {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set span [expr {$::gate_group_span_um * $units}]
  set gates 0
  set copies 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]]} continue
    set out [[$inst findITerm GCLK] getNet]
    if {$out eq "NULL"} { error "gates: [$inst getName] drives no net" }
    set sinks {}
    foreach iterm [$out getITerms] {
      if {![$iterm isInputSignal]} continue
      set box [[$iterm getInst] getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
    if {[llength $sinks] == 0} { error "gates: [$inst getName] clocks nothing" }
    if {[llength [$out getBTerms]] > 0} { error "gates: [$inst getName] drives a port" }
    incr gates
    set groups [gate_sink_groups $sinks $::gate_group_size $span]
    # The gates drive their registers with no tree below them, so each takes the strong cell
    $inst swapMaster $::gate_master
    set master $::gate_master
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
          if {$from eq "NULL"} { error "gates: [$inst getName] has no net on $pin" }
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
  if {$gates == 0} { error "gates: no clock gate found" }
  puts [format "gates: %d clock gates split into %d, at most %d registers and %.0f um apart a group" \
    $gates [expr {$gates + $copies}] $::gate_group_size $::gate_group_span_um]
}
