# Floorplan

source flow/common.tcl

# Load the netlist and the main mode
read_views
read_corner SS
read_verilog $out/synth.v
link_design $design
read_mode func_h
set_parasitics
dont_use_cells

# Swap flops for scan flops
source flow/scan_swap.tcl

# Size the die and place macros and pins
source flow/${design}_floorplan.tcl
source flow/pins.tcl
place_pins_from_file flow/pins/$design.pins

# Insert taps and endcaps
# The kit's well-tap distance is 30 um, so taps stand 25 um apart, staggered row by row.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

# Build the power grid
source flow/${design}_pdn.tcl
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

report_design_area
write_db $out/2_floorplan.odb
