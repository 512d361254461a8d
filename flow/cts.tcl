# Clock tree synthesis

source flow/backend.tcl

read_db $out/3_place.odb
read_slow_fast
read_mode func_h
set_parasitics
dont_use_cells
routing_layers

# Build the trees behind the clock muxes
speed_clock_cells
detailed_placement
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
  -balance_levels -apply_ndr none -dont_use_dummy_load
repair_clock_nets

# Chain the scan flops again by clock leaf, so that shift paths see little skew
source flow/scan_restitch.tcl
detailed_placement
write_db $out/4_1_tree.odb
