# Balance the top's registers to the lanes' mean latency

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

# Read the lane's own mean latency at the slow corner from its clock tree report
set file [open $::env(LANE_LATENCY)]
set lane_internal ""
foreach line [split [read $file] \n] {
  if {[lindex $line 0] eq "mean_ps"} { set lane_internal [lindex $line 1] }
}
close $file
if {$lane_internal eq ""} { error "balance: no mean_ps in $::env(LANE_LATENCY)" }

# Mean arrival of a list of pins
proc mean_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  if {$count == 0} { error "balance: no arrival on [llength $pins] pins" }
  return [expr {$total / $count}]
}

proc top_sinks {} {
  set pins [all_registers -clock clk_h -edge_triggered -clock_pins]
  set srams [get_cells -quiet -filter "ref_name =~ fakeram*" -hierarchical *]
  return [concat $pins [get_pins -quiet -of_objects $srams -filter "lib_pin_name == clk"]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set lanes [get_cells -filter "ref_name == corr_lane" *]
set lane_pins [get_pins -of_objects $lanes -filter "lib_pin_name == clk_h"]
set target [expr {[mean_arrival $lane_pins] + $lane_internal}]
set top_mean [mean_arrival [top_sinks]]
set needed [expr {$target - $top_mean}]
puts [format "balance: lane pins %.1f ps + lane tree %.1f ps, top registers %.1f ps, %.1f ps to add" \
  [mean_arrival $lane_pins] $lane_internal $top_mean $needed]

# Add a chain of equal buffers on each core clock ahead of the top's own loads. One buffer's delay is
# measured on a trial chain of one, and the three clocks get the same chain, as their trees are alike.
proc delay_chain {clock count} {
  global block unit delay_master
  set port_net [[$block findBTerm $clock] getNet]
  set loads [lmap iterm [$port_net getITerms] {
    if {![$iterm isInputSignal] || [string match *_trunk_root [[$iterm getInst] getName]]} continue
    set iterm
  }]
  if {[llength $loads] == 0} { error "balance: $clock has no top loads" }
  set box [[[lindex $loads 0] getInst] getBBox]
  set net $port_net
  for {set index 0} {$index < $count} {incr index} {
    set inst [odb::dbInst_create $block $delay_master ${clock}_balance_$index]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block ${clock}_balance_$index]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}
if {$needed > 0} {
  delay_chain clk_h 1
  estimate_parasitics -placement
  set step [expr {[mean_arrival [top_sinks]] - $top_mean}]
  set count [expr {max(1, int(round($needed / $step)))}]
  puts [format "balance: one buffer adds %.1f ps, %d buffers on each core clock" $step $count]
  set trial [$block findNet clk_h_balance_0]
  set loads [lmap iterm [$trial getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  set port_net [[$block findBTerm clk_h] getNet]
  foreach iterm $loads { $iterm disconnect; $iterm connect $port_net }
  odb::dbInst_destroy [$block findInst clk_h_balance_0]
  odb::dbNet_destroy $trial
  foreach clock {clk_h clk_l scan_clk} { delay_chain $clock $count }
  estimate_parasitics -placement
  puts [format "balance: top registers now %.1f ps against %.1f ps" [mean_arrival [top_sinks]] $target]
}
