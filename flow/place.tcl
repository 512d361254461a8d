# Global placement, scan stitching, repair and legalisation

source flow/common.tcl

read_db $out/2_floorplan.odb
read_corner SS
read_mode func_h
set_parasitics
dont_use_cells
routing_layers

# Place for timing, leaving room for repair buffers.
# The lane is placed for routability as well: its register file and read multiplexer made a hot spot that the
# detailed router could not clear on M2 to M5 (run lane-2). The top, with M6 and M7 free, used 13% of its tracks.
routing_reserve
if {$design eq "corr_lane"} {
  global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
} else {
  global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
}

# Free the cells that the floorplan held firm, so that repair and legalisation may move them
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM"} { $inst setPlacementStatus PLACED }
}
write_db $out/3_1_global.odb

# Stitch chains on the placed flops
source flow/scan_stitch.tcl

# Buffer ports and repair slew, capacitance and fanout
# scan_en is freed for the repair, or its tree to every scan flop would be left unbuffered as a constant.
estimate_parasitics -placement
buffer_ports
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Repair setup on the placed estimate, mostly resizing and buffering of wide select nets.
# The top works on its worst path only: its other misses come from RTL structure that no repair closes, and
# a full pass over them ran for more than half an hour.
if {$design eq "corr_top"} {
  repair_timing -setup -repair_tns 0
} else {
  repair_timing -setup
}

# Legalise
detailed_placement
check_placement -verbose
optimize_mirroring
global_connect

write_db $out/3_place.odb
write_verilog $out/3_place.v
source flow/report.tcl
