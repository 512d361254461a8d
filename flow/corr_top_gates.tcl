# Balance the clock-gated branches of the top's core tree against its ungated registers
#
# The tree builder, given the nets below the muxes (-clk_nets), does not balance a clock gate's branch against
# the registers beside it. In run top-8's tree the collector's channel gates clocked their registers about
# 140 ps before the ungated registers at FF (357.6 against 499.3 ps, placement estimate), and every scan hop
# from a gated register to an ungated one missed hold, by up to -98.9 ps there and -221.7 ps on the global
# route's estimate (3,900 endpoints). Here each gate whose registers come earlier than the ungated registers'
# mean gets a chain of buffers ahead of its clock pin, as many as the difference takes.

set gate_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

# The nearest clock gate above a register's clock pin, below the top's core mux; "" for an ungated register
proc gate_above {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match *clock_mux* $name]} { return "" }
    if {[string match ICG* $master]} { return $inst }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

proc gate_groups {} {
  set groups [dict create]
  foreach pin [all_registers -clock clk_h -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} continue
    set gate [gate_above [sta::sta_to_db_pin $pin]]
    set key [expr {$gate eq "" ? "" : [$gate getName]}]
    dict lappend groups $key $arrival
  }
  return $groups
}
proc mean {values} {
  set total 0.0
  foreach value $values { set total [expr {$total + $value}] }
  return [expr {$total / [llength $values]}]
}
proc report_gates {label groups} {
  set means [lmap key [dict keys $groups] { expr {$key eq "" ? [continue] : [mean [dict get $groups $key]]} }]
  set means [lsort -real $means]
  puts [format "gates %s: ungated registers %.1f ps (%d), %d gates from %.1f to %.1f ps" $label \
    [mean [dict get $groups ""]] [llength [dict get $groups ""]] [llength $means] [lindex $means 0] [lindex $means end]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set groups [gate_groups]
if {![dict exists $groups ""]} { error "gates: no ungated register on clk_h" }
report_gates before $groups
set reference [mean [dict get $groups ""]]

# One buffer ahead of a gate's clock pin adds about 26 ps at SS on the placement estimate (the balance chains
# of run top-8 measured 26 to 31 ps a stage); a gate is moved only when it is at least one buffer early
set step 26.0
set added 0
set moved 0
dict for {key arrivals} $groups {
  if {$key eq ""} continue
  set count [expr {int(floor(($reference - [mean $arrivals]) / $step + 0.5))}]
  if {$count < 1} continue
  set gate [$block findInst $key]
  set clock_pin [$gate findITerm CLK]
  set net [$clock_pin getNet]
  $clock_pin disconnect
  set box [$gate getBBox]
  for {set index 0} {$index < $count} {incr index} {
    set inst [odb::dbInst_create $block $gate_master gate_delay_${moved}_$index]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block gate_delay_${moved}_$index]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    incr added
  }
  $clock_pin connect $net
  incr moved
}
puts "gates: $added buffers ahead of $moved clock gates"
estimate_parasitics -placement
report_gates after [gate_groups]
