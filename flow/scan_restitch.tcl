# Scan chain order by clock leaf, after the tree

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# Follow a net through repair buffers to the scan inputs and ports that it reaches
proc scan_reach {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $iterm
    } elseif {[string match BUF* $master] && ![string match clkbuf* [$inst getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} { lappend found {*}[scan_reach $out] }
    }
  }
  return $found
}

# Remove a chain of repair buffers that drives nothing any more
proc drop_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    # A chain's head net stops the walk: with repair buffers between the port buffer and the first flop, the
    # walk up from the first flop reached it and dropped it with the port buffer (run top-5: scan_in[16],
    # scan_in[18] and scan_in[19] left unread, and their first flops on stale net handles)
    if {[lsearch -exact [dict values $::scan_heads] $net] >= 0} return
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads]} return
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { odb::dbNet_destroy $net; return }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      if {[string match scan_chain_* [$net getName]] || [string match scan_link_* [$net getName]]} { odb::dbNet_destroy $net }
      return
    }
    set upstream [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# Find each chain's head net (behind the port buffer) and tail pin (ahead of the port buffer)
set ::scan_heads {}
set tails {}
foreach chain $chains {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  dict set ::scan_heads $chain $net
  set output [$block findBTerm "scan_out\[$chain\]"]
  set driver [[$output getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    dict set tails $chain [[$driver getInst] findITerm A]
  } else {
    dict set tails $chain $output
  }
}

# Take every scan input and the chain tails off their nets
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set si [$inst findITerm SI]
  set net [$si getNet]
  $si disconnect
  # A chain's head net behind its port buffer is kept, though it has no load for the moment. Dropped with its
  # buffer (run lane-3), it left scan_in unread and the chain's first flop on a stale net.
  if {$net ne "NULL"} { drop_unloaded $net }
  set box [$inst getBBox]
  set clock [[$inst findITerm CLK] getNet]
  dict set flops [$inst getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}] [$clock getName]]
}
dict for {chain tail} $tails {
  set net [$tail getNet]
  $tail disconnect
  if {$net ne "NULL"} { drop_unloaded $net }
}

# The clock domain of a leaf net: walk up through the tree's buffers and gates to the first clock mux or port.
# Every chain starts and ends on core flops, and the sample and bus domains' groups sit between core groups:
# the core's groups in snake order are cut into thirds, and the order is core, smp_clk, core, hclk, core. A chain
# then steps between domains only between the core clock and smp_clk or hclk, which the functional modes bound
# as crossings, and its ports meet core flops, on whose clock the scan ports are constrained.
# Groups in snake order alone (run top-7) joined hclk and smp_clk flops, which the functional modes time as one
# synchronous pair; its repair after the tree read -692.0 ps of setup and -425.4 ps of hold at those scan inputs.
# Run top-8 put the sample domain first, so that scan_in[16], constrained on the core clock, fed an smp_clk flop
# through the core-to-smp_clk bound, which reads the core clock's mean latency as input delay (-404.6 ps).
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[regexp {^(u_[a-z_]*clock_mux)[^a-z_]} $name -> mux]} { return $mux }
    set next ""
    foreach input {A CLK} {
      set iterm [$inst findITerm $input]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { set next [$iterm getNet]; break }
    }
    if {$next eq ""} { return "" }
    set net $next
  }
  return ""
}
proc domain_rank {root} {
  if {[string match *smp* $root]} { return 1 }
  if {[string match *ahb* $root] || $root eq "hclk"} { return 3 }
  return 0
}

# Group flops by clock leaf net, and order groups by domain and then by a snake through horizontal bands
set die [$block getDieArea]
set bands [expr {2 * [llength $chains] + 2}]
set band_height [expr {[$die dy] / double($bands)}]
set groups {}
dict for {name location} $flops {
  dict lappend groups [lindex $location 2] $name
}
proc snake_key {x y} {
  global die band_height bands
  set band [expr {min(int(($y - [$die yMin]) / $band_height), $bands - 1)}]
  return [list $band [expr {$band % 2 ? -$x : $x}]]
}
set ranked {}
set domains {}
dict for {leaf names} $groups {
  set sx 0
  set sy 0
  foreach name $names {
    lassign [dict get $flops $name] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set count [llength $names]
  set root [clock_root [$block findNet $leaf]]
  if {$root eq ""} { error "scan: no clock mux or port found above the clock net $leaf" }
  dict incr domains $root $count
  lappend ranked [list [domain_rank $root] {*}[snake_key [expr {$sx / $count}] [expr {$sy / $count}]] $leaf]
}
dict for {root count} $domains { puts "scan: clock root $root (rank [domain_rank $root]) clocks $count flops" }

# Cut the core's groups, in snake order, into thirds ranked 0, 2 and 4
set core_total 0
foreach item $ranked {
  if {[lindex $item 0] == 0} { incr core_total [llength [dict get $groups [lindex $item 3]]] }
}
set seen 0
set reranked {}
foreach item [lsort -integer -index 1 [lsort -integer -index 2 $ranked]] {
  if {[lindex $item 0] == 0} {
    set third [expr {min(3 * $seen / max($core_total, 1), 2)}]
    incr seen [llength [dict get $groups [lindex $item 3]]]
    lset item 0 [expr {2 * $third}]
  }
  lappend reranked $item
}
set ranked $reranked

# Within a group, go row by row in a snake, keeping each synchroniser's first stage just ahead of its next
set order {}
foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $ranked]]] {
  set names [dict get $groups [lindex $item 3]]
  set rows {}
  foreach name $names {
    lassign [dict get $flops $name] x y
    lappend rows [list $y $x $name]
  }
  set flip 0
  set last_y ""
  set row {}
  set sorted {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $rows]] {
    lassign $entry y x name
    if {$last_y ne "" && $y != $last_y} {
      lappend sorted {*}[expr {$flip ? [lreverse $row] : $row}]
      set row {}
      set flip [expr {!$flip}]
    }
    lappend row $name
    set last_y $y
  }
  lappend sorted {*}[expr {$flip ? [lreverse $row] : $row}]
  lappend order {*}$sorted
}
set staged {}
foreach name $order {
  if {[string match *sync_stage0* $name] && [dict exists $flops [regsub {sync_stage0} $name {sync_stage1}]]} continue
  set first [regsub {sync_stage1} $name {sync_stage0}]
  if {$first ne $name && [dict exists $flops $first]} { lappend staged $first }
  lappend staged $name
}
set order $staged

# Cut the order into equal chains without splitting a synchroniser
set total [llength $order]
set count [llength $chains]
set start 0
for {set index 0} {$index < $count} {incr index} {
  set chain [lindex $chains $index]
  set stop [expr {($index + 1) * $total / $count}]
  while {$stop < $total && [string match *sync_stage0* [lindex $order [expr {$stop - 1}]]]} { incr stop }
  set members [lrange $order $start [expr {$stop - 1}]]
  set start $stop

  set net [dict get $::scan_heads $chain]
  set position 0
  foreach name $members {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $net
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_link_${chain}_$position"]
      $qn connect $net
    }
    incr position
  }
  [dict get $tails $chain] connect $net
  puts "scan: chain $chain has [llength $members] flops in [llength [lsort -unique [lmap name $members {lindex [dict get $flops $name] 2}]]] clock groups"
}
