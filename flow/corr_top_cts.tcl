# Clock trunks and trees of the top

source flow/backend.tcl

read_db $out/3_place.odb
read_slow_fast
read_mode func_h
set_parasitics
dont_use_cells
routing_layers
set block [ord::get_db_block]

# Lay the lane trunks by hand, on fast mux and gate cells
speed_clock_cells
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
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [join [lmap net $tree_nets {$net getName}] " "] -root_buf $clock_root_buffer \
  -buf_list $clock_buffers -sink_clustering_enable -apply_ndr none -dont_use_dummy_load
repair_clock_nets

# Balance the top's registers to the lanes
source flow/corr_top_balance.tcl

# Chain the scan flops again by clock leaf
source flow/scan_restitch.tcl
detailed_placement
write_db $out/4_1_tree.odb
