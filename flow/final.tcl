# Final database, netlist, parasitics and timing

source flow/backend.tcl

read_db $out/5_route.odb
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
set stage route
source flow/report.tcl
report_checks -path_delay min -group_path_count 3 -digits 1 > $out/paths_route_hold.txt
report_clock_skew > $out/clock_skew_route.txt
report_clock_latency > $out/clock_latency_route.txt
