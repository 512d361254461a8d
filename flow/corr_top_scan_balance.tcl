# Balance the top's scan clock in shift as its core clock is balanced in mode H
#
# In scan_shift every domain of the top runs on scan_clk. It reaches the lanes by its own trunk, and the core
# clock mux (u_clock_mux) and the test muxes of the sample and bus clocks (u_smp_clock_mux, u_ahb_clock_mux)
# through the balance chain of flow/corr_top_balance.tcl, which gives scan_clk as many buffers as clk_h.
# On run top-13's routed top this left, in shift, the bus domain's registers about 480 ps before the core's:
# every hop from a bus register to a core register, along the chains and along the bridge's data, missed hold,
# by up to -382.6 ps at SS (make check-flat-timing, mode scan_shift). The tree stage of the next build read the
# lanes' outputs into the staging registers at -134.0 ps of hold in shift (placement estimate), against -26.6
# ps in mode H before repair: the scan path inside a lane's mux skips two of its cells (the lane's own tree is
# 73.6 ps shorter in shift), while the scan_clk port and chain of the top are slower than clk_h's, and a hold
# repair in shift alone ran out of buffers (RSZ-0060 after 5,863 buffers, -59.5 ps left).
#
# Here the session, which holds the constraints of mode func_h, is switched to the muxes' shift state by case
# analysis: each mux's functional gate off and its scan gate on, the lanes' clk_h pins held at 0 and their
# scan_clk pins free. The top's core registers are then brought to the lanes' registers, less the offset that
# they have in mode H (which the repair after the tree takes up), by taking buffers off scan_clk's balance chain
# or adding them ahead of the core mux's scan gate, and the sample and bus domains' registers to the core's,
# by buffers ahead of their test muxes' scan gates. The case analysis of func_h is put back at the end.
#
# Sourced by flow/corr_top_cts.tcl after flow/corr_top_balance.tcl, with the procedures mean_arrival and
# top_sinks and the variables block, delay_master, lane_pins and lane_internal that it defines.

# The lane's own mean latency in shift, from its clock tree report
set file [open $::env(LANE_SCAN_LATENCY)]
set lane_scan_internal ""
foreach line [split [read $file] \n] {
  if {[lindex $line 0] eq "mean_ps"} { set lane_scan_internal [lindex $line 1] }
}
close $file
if {$lane_scan_internal eq ""} { error "scan balance: no mean_ps in $::env(LANE_SCAN_LATENCY)" }

estimate_parasitics -placement
set core_pins [top_sinks]
set domain_pins [dict create \
  u_smp_clock_mux [all_registers -clock smp_clk -edge_triggered -clock_pins] \
  u_ahb_clock_mux [all_registers -clock hclk -edge_triggered -clock_pins]]
dict for {mux pins} $domain_pins {
  if {[llength $pins] == 0} { error "scan balance: no register behind $mux" }
}
set lane_scan_pins [get_pins -of_objects $lanes -filter "lib_pin_name == scan_clk"]
set lane_h_pins [get_pins -of_objects $lanes -filter "lib_pin_name == clk_h"]
set offset_h [expr {[mean_arrival $core_pins] - ([mean_arrival $lane_h_pins] + $lane_internal)}]

# The muxes' shift state
proc shift_state {on} {
  global lane_scan_pins lane_h_pins
  set func [gate_enables u_gate_func]
  set scan [gate_enables u_gate_scan]
  if {$on} {
    unset_case_analysis $scan
    unset_case_analysis $lane_scan_pins
    set_case_analysis 0 $func
    set_case_analysis 0 $lane_h_pins
  } else {
    unset_case_analysis $func
    unset_case_analysis $lane_h_pins
    set_case_analysis 0 $scan
    set_case_analysis 0 $lane_scan_pins
  }
}

proc insert_ahead {iterm name} {
  global block delay_master
  set box [[$iterm getInst] getBBox]
  set net [$iterm getNet]
  $iterm disconnect
  set inst [odb::dbInst_create $block $delay_master $name]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  $iterm connect $net
}

# Take the last buffer off scan_clk's balance chain; return 0 when none is left
proc remove_chain_buffer {} {
  global block
  for {set index 0} {[$block findInst scan_clk_balance_$index] ne "NULL"} {incr index} {}
  if {$index == 0} { return 0 }
  set inst [$block findInst scan_clk_balance_[expr {$index - 1}]]
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  foreach iterm [$out_net getITerms] {
    if {![$iterm isInputSignal]} continue
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  return 1
}

# Bring the mean arrival of a set of pins within half a buffer of a target, by buffers ahead of a scan gate
proc raise_to {pins target mux} {
  global block
  set clock_pin [[$block findInst $mux.u_gate_scan] findITerm CLK]
  set count 0
  while {[mean_arrival $pins] < $target - 13.0} {
    if {$count == 40} { error "scan balance: 40 buffers ahead of $mux.u_gate_scan fall short of $target ps" }
    insert_ahead $clock_pin ${mux}_scan_balance_$count
    incr count
    estimate_parasitics -placement
  }
  return $count
}

shift_state 1
set lane_shift [expr {[mean_arrival $lane_scan_pins] + $lane_scan_internal}]
set target [expr {$lane_shift + $offset_h}]
puts [format "scan balance: lanes' registers %.1f ps in shift, the core's %.1f ps, offset in mode H %.1f ps, target %.1f ps" \
  $lane_shift [mean_arrival $core_pins] $offset_h $target]
set removed 0
while {[mean_arrival $core_pins] > $target + 13.0 && [remove_chain_buffer]} {
  incr removed
  estimate_parasitics -placement
}
set added [raise_to $core_pins $target u_clock_mux]
puts [format "scan balance: %d buffers taken off scan_clk's balance chain, %d added ahead of the core mux's scan gate, core registers %.1f ps" \
  $removed $added [mean_arrival $core_pins]]
set core_shift [mean_arrival $core_pins]
dict for {mux pins} $domain_pins {
  set before [mean_arrival $pins]
  set added [raise_to $pins $core_shift $mux]
  puts [format "scan balance: %s registers from %.1f to %.1f ps with %d buffers ahead of its scan gate" \
    $mux $before [mean_arrival $pins] $added]
}
shift_state 0
