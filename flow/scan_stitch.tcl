# Scan chain stitching by location

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)

# Collect the scan flops with their placed centres
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  dict set flops [$inst getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Keep each synchroniser together: its first stage goes just ahead of its next stage, which must be its only load
set follows {}
dict for {name location} $flops {
  if {[regsub {sync_stage0} $name {sync_stage1} next] && [dict exists $flops $next]} {
    dict set follows $next $name
  }
}
set leaders [dict filter $flops script {name location} {
  expr {![string match *sync_stage0* $name] || ![dict exists $follows [regsub {sync_stage0} $name {sync_stage1}]]}
}]

# Order by a snake through horizontal bands, one band per chain and two more
set die [$block getDieArea]
set bands [expr {2 * [llength $chains] + 2}]
set band_height [expr {[$die dy] / double($bands)}]
set ranked {}
dict for {name location} $leaders {
  lassign $location x y
  set band [expr {min(int(($y - [$die yMin]) / $band_height), $bands - 1)}]
  set key [expr {$band % 2 ? -$x : $x}]
  lappend ranked [list $band $key $name]
}
set order {}
foreach item [lsort -integer -index 0 [lsort -integer -index 1 $ranked]] {
  set name [lindex $item 2]
  if {[dict exists $follows $name]} { lappend order [dict get $follows $name] }
  lappend order $name
}

# Net on an output pin, made if the pin has none
proc output_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Cut the order into equal chains without splitting a synchroniser
set total [llength $order]
set count [llength $chains]
set start 0
set report {}
for {set index 0} {$index < $count} {incr index} {
  set chain [lindex $chains $index]
  set stop [expr {($index + 1) * $total / $count}]
  while {$stop < $total && [string match *sync_stage0* [lindex $order [expr {$stop - 1}]]]} { incr stop }
  set members [lrange $order $start [expr {$stop - 1}]]
  set start $stop

  # Scan input
  set input [$block findBTerm "scan_in\[$chain\]"]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input connect $net
  }

  # Chain the flops, each from the inverted output of the one before
  foreach name $members {
    set inst [$block findInst $name]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [output_net $block [$inst findITerm QN] "scan_chain_${chain}_[llength $report]"]
    lappend report $name
  }

  # Scan output, which the netlist ties low until now
  set output [$block findBTerm "scan_out\[$chain\]"]
  set old [$output getNet]
  $output disconnect
  $output connect $net
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] <= 1} {
    foreach iterm [$old getITerms] {
      set driver [$iterm getInst]
      if {[string match {BUF*} [[$driver getMaster] getName]]} {
        set upstream [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        if {$upstream ne "NULL" && [llength [$upstream getITerms]] <= 1 && [llength [$upstream getBTerms]] == 0} {
          foreach tie [$upstream getITerms] { odb::dbInst_destroy [$tie getInst] }
          odb::dbNet_destroy $upstream
        }
      }
    }
    odb::dbNet_destroy $old
  }
  puts "scan: chain $chain has [llength $members] flops, [lindex $members 0] to [lindex $members end]"
}
