# Clock tree synthesis of the lane with its clock gates split by their registers' places (run lane-7)
#
# Not a stage of the build: flow/cts.tcl is. Run by hand in place of the lane's tree stage, on a build folder
# of its own, and then let make take the later stages:
#   DESIGN=corr_lane OUT=build/corr_lane SCAN_CHAINS="0 1" openroad -exit -no_init -threads 6 flow/cts_split.tcl
#   make build/corr_lane/final.odb THREADS=12
# On run lane-7 it cut the lane's routed insertion delay from 460.2 to 385.2 ps at SS, and the detailed router
# left 4,692 violations after its six rounds, against lane-6's 2,324 (runs/lane_7.rst).

source flow/backend.tcl

read_db $out/3_place.odb
read_slow_fast
read_mode func_h
set_parasitics
dont_use_cells
routing_layers

# Build the trees behind the clock muxes
speed_clock_cells
source flow/lane_gate_split.tcl
split_clock_gates
detailed_placement
estimate_parasitics -placement
# The tree is built on the nets between the clock mux and the clock gates only. With the gates split beside
# their registers, each gate is one sink of that tree, and its few registers need no tree of their own: given
# the gated nets too, with or without balanced levels, the builder put three buffers below each of the 1,186
# gates (3,808 clock buffers in all in a trial on lane-6's placement, against 2,348 unsplit, and the core
# from 64.1% to 70.7%).
proc tree_nets_above_gates {} {
  set block [ord::get_db_block]
  set queue [lmap inst [$block getInsts] {
    if {![string match *u_clock_mux.u_or_out [$inst getName]]} continue
    [$inst findITerm Y] getNet
  }]
  if {[llength $queue] == 0} { error "cts: no clock mux output found" }
  set found {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[lsearch -exact $found $net] >= 0} continue
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master]} { lappend queue [[[$iterm getInst] findITerm Y] getNet] }
    }
  }
  return [lmap net $found {$net getName}]
}
set tree_nets [tree_nets_above_gates]
puts "cts: tree on [llength $tree_nets] nets: $tree_nets"
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -apply_ndr none -dont_use_dummy_load
repair_clock_nets

# Chain the scan flops again by clock leaf, so that shift paths see little skew
source flow/scan_restitch.tcl
detailed_placement
write_db $out/4_1_tree.odb
