# Abstract views of a hardened level

source flow/common.tcl

set stage_db $::env(STAGE_DB)
read_db $out/$stage_db
set corner $::env(CORNER)
read_corner $corner

# Read the view constraints, which keep every clock's arcs and name no driver
# A routed level is read with its tree and its extracted parasitics, so the views carry its clock latency.
set routed [expr {$stage_db eq "final.odb"}]
set ::clock_tree_built [expr {$routed || $stage_db eq "4_cts.odb"}]
read_sdc sdc/${design}_views.sdc
set_parasitics
if {$routed} {
  read_spef $out/final.spef
} else {
  estimate_parasitics -placement
}

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
} else {
  write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
}
