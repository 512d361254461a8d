# Abstract views of a hardened level

source flow/common.tcl

read_db $out/3_place.odb
set corner $::env(CORNER)
read_corner $corner

# Read the view constraints, which keep every clock's arcs and name no driver
read_sdc sdc/${design}_views.sdc
set_parasitics
estimate_parasitics -placement

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
} else {
  write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
}
