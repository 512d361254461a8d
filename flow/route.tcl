# Detailed routing

source flow/backend.tcl

read_db $out/5_1_grt.odb
read_slow_fast
set ::clock_tree_built 1
read_mode func_h
set_parasitics
routing_layers

# Route in detail. The router stops after 30 rounds and leaves what is left in the report, so that a level that
# does not route clean still reaches GDS and sign-off, which count its violations.
detailed_route -output_drc $out/5_route_drc.rpt -droute_end_iter 30 -verbose 1
write_db $out/5_2_route.odb

# Fill the rows and connect supplies
filler_placement $filler_cells
global_connect
check_antennas -report_file $out/antenna.rpt
write_db $out/5_route.odb
