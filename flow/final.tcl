# Final database, netlist, parasitics and timing

source flow/backend.tcl

# The routed database: the lane's comes from its ECO stage (flow/eco.tcl), the top's from the route stage
set source [expr {[info exists ::env(FINAL_SOURCE)] ? $::env(FINAL_SOURCE) : "5_route.odb"}]
read_db $out/$source

# A net that bears the name of an instance makes the written netlist unreadable to Yosys and Verilator
# ("Cannot add cell ... a signal with the same name was already created"): the top's tree stage names its
# balance and gate delay buffers and their output nets alike (clk_h_balance_0, gate_delay_108_1), which stopped
# sign-off's gate-level simulation of run top-11. Such nets take a suffix here, before the netlist and the
# parasitics are written, so that both name them alike.
set block [ord::get_db_block]
set inst_names [dict create]
foreach inst [$block getInsts] { dict set inst_names [$inst getName] 1 }
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $inst_names $name]} continue
  set new ${name}_net
  while {[$block findNet $new] ne "NULL" || [dict exists $inst_names $new]} { append new _x }
  if {![$net rename $new]} { error "final: cannot rename net $name" }
  incr renamed
}
puts "final: $renamed nets renamed apart from instances of the same name"
read_slow_fast
set ::clock_tree_built 1
read_mode func_h

# Write the sign-off files before extraction, without the fillers of any threshold voltage
set filler_cells [concat {*}[lmap vt {L R SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells $filler_cells $out/final.v

# Extract and time the routed design at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
# Time on the written file, as sign-off and the views do. Timed on the extractor's own result in this session,
# the lane of run lane-3 read +75.7 ps of setup; read from its SPEF, -64.4 ps, as at sign-off (a clock gate
# enable net of 24 loads: 21.3 fF against 39.3 fF).
read_spef $out/final.spef
set stage route
source flow/report.tcl
report_checks -path_delay min -group_path_count 3 -digits 1 > $out/paths_route_hold.txt
report_clock_skew > $out/clock_skew_route.txt
report_clock_latency > $out/clock_latency_route.txt
