# Clock trunks and trees of the top

source flow/backend.tcl

read_db $out/3_place.odb
read_slow_fast
read_mode func_h
set_parasitics
dont_use_cells
routing_layers
set block [ord::get_db_block]

# Give each load of a tie net a tie cell of its own beside it. Synthesis maps every constant to one tie cell
# (hilomap -singleton, shared with the lane), and on the routed top of run top-11 one TIEHIx1 drove 24 pins
# across the die, the clock mux's enable flops' set inputs and the bus bridge's reset synchronisers among
# them, with slews of 0.54 to 0.58 ns at SS against the 0.32 ns limit: the 11 worst pins of the electrical check.
foreach tie_pin {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
  set lib_pin [lindex [get_lib_pins */$tie_pin] 0]
  if {$lib_pin eq ""} { error "cts: no library pin $tie_pin" }
  repair_tie_fanout -separation 2 $lib_pin
}

# Put each clock gate at the centre of the cells that it clocks before the tree builder runs. The builder
# moves every gate there itself, but it lays the tree above the gates to the spots where placement left
# them: in run top-13's tree 351 of the 906 gates sat more than 40 um from the leaf buffer that drives them
# (123 um at most), after the builder had moved them by 34 um on average and 115 um at most, and the
# collector's hold registers' gated clock arrived about 300 ps late at FF through two such leaf wires.
proc place_gates_at_sinks {} {
  set block [ord::get_db_block]
  set moved 0
  set total 0.0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set box [[$iterm getInst] getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
    if {$count == 0} continue
    set box [$inst getBBox]
    set x [expr {round($sum_x / $count - [$box getDX] / 2.0)}]
    set y [expr {round($sum_y / $count - [$box getDY] / 2.0)}]
    set total [expr {$total + abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    $inst setLocation $x $y
    incr moved
  }
  if {$moved == 0} { error "cts: no clock gate with a clocked cell found" }
  puts [format "cts: %d clock gates put at the centre of the cells that they clock, %.1f um on average" $moved \
    [expr {$total / $moved / [$block getDbUnitsPerMicron]}]]
}

# Lay the lane trunks by hand, on fast mux and gate cells, with the clock gates split by their registers' places
speed_clock_cells
source flow/corr_top_gate_split.tcl
split_top_clock_gates 16 50.0
place_gates_at_sinks
detailed_placement
source flow/corr_top_trunk.tcl

# Collect the clock nets below the top's muxes, through clock gates and the muxes' own cells
proc clock_nets_below {roots} {
  set found {}
  set queue $roots
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[lsearch -exact $found $net] >= 0} continue
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend queue [[$inst findITerm GCLK] getNet]
      } elseif {[string match OR2* $master] || [string match BUF* $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# Give the tree builder only the nets below the muxes' outputs, so that it leaves the trunks alone
set tree_nets [clock_nets_below [lmap inst [$block getInsts] {
  if {![string match *u_or_out [$inst getName]]} continue
  [$inst findITerm Y] getNet
}]]
puts "cts: [llength $tree_nets] clock nets below the top's muxes"

# Take the SRAMs' clock pins off their nets for the tree builder, which puts macros on a tree of their own.
# On run top-3 that tree clocked the SRAMs before the registers, and the repair on the tree left -227 ps of
# setup into the sum banks' write data.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm clk]
  lappend sram_clocks [list $iterm [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "cts: [llength $sram_clocks] SRAM clock pins held off the tree"

estimate_parasitics -placement
clock_tree_synthesis -clk_nets [join [lmap net $tree_nets {$net getName}] " "] -root_buf $clock_root_buffer \
  -buf_list $clock_buffers -sink_clustering_enable -apply_ndr none -dont_use_dummy_load
repair_clock_nets

# Hang each SRAM's clock pin on the nearest leaf of the register tree below its own net, through buffers only
# (never behind a clock gate), so that it is clocked with the registers that feed it
proc tree_leaves {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set below 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]] && [string match clkbuf* [$inst getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
        set below 1
      }
    }
    if {!$below && $net ne $root} { lappend leaves $net }
  }
  return $leaves
}
foreach entry $sram_clocks {
  lassign $entry iterm root_name
  set leaves [tree_leaves [$block findNet $root_name]]
  if {[llength $leaves] == 0} { error "cts: no register tree below $root_name for [[$iterm getInst] getName]" }
  lassign [$iterm getAvgXY] found px py
  set best ""
  foreach net $leaves {
    set driver [lindex [lmap it [$net getITerms] { expr {[$it isOutputSignal] ? $it : [continue]} }] 0]
    lassign [[$driver getInst] getLocation] bx by
    set distance [expr {abs($bx - $px) + abs($by - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts [format "cts: %s on %s, %.1f um from its buffer" [[$iterm getInst] getName] [$best getName] \
    [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}

# Bring the clock gates' branches to the ungated registers' arrival, then the top's registers to the lanes
source flow/corr_top_gates.tcl
source flow/corr_top_balance.tcl
# Then the sample and bus domains' scan clock to the core's tree below its mux
source flow/corr_top_scan_balance.tcl

# Chain the scan flops again by clock leaf
source flow/scan_restitch.tcl

# Repair the nets that the gate split spread over the copies. Each copy takes its gate's enable (ENA) and
# test-enable (SE) nets, so a net laid out at placement for one gate pin now reaches every copy. The test
# enable is the scan_en tree, which the functional mode holds at 0 and which a repair leaves alone as a
# constant; the timing repair of flow/cts_repair.tcl frees it only after its slew repair. Routed without this
# repair (run top-19), the copies' SE pins hung on 127 nets laid out for 898 pins and now reaching 3,536, up to
# 214 on 1.1 mm of wire behind one BUFx16f, and sign-off's electrical check read 2,880 pins over the 0.32 ns
# limit at SS, the worst 5.151 ns. scan_en is freed here as at placement (flow/place.tcl).
proc slew_misses {label} {
  puts [format "cts: %s: %d pins over their slew limit with scan_en free" $label [sta::max_slew_violation_count]]
}
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
slew_misses "after the gate split"
repair_design
slew_misses "after the repair of the split gates' nets"
set_case_analysis 0 [get_ports scan_en]
detailed_placement
write_db $out/4_1_tree.odb
