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
  # Each obstruction is widened to the whole outline, so that the abstract depends on the outline and pins
  # alone: the top, which stamps this file's content, is then not placed again after the lane is routed, and it
  # routes nothing in the lane's margin outside its core.
  write_abstract_lef -bloat_occupied_layers $out/$design.lef.tmp
  set die [[ord::get_db_block] getDieArea]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set outline [format "RECT  0 0 %g %g ;" [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]]
  set in [open $out/$design.lef.tmp]
  set text [read $in]
  close $in
  set lines {}
  set obs 0
  set widened 0
  foreach line [split $text "\n"] {
    if {[string trim $line] eq "OBS"} { set obs 1 }
    if {$obs && [string trim $line] eq "END"} { set obs 0 }
    if {$obs && [string match "RECT*" [string trim $line]]} {
      set line "     $outline"
      incr widened
    }
    lappend lines $line
  }
  if {$widened == 0} { error "views: the abstract has no obstruction to widen" }
  set f [open $out/$design.lef w]
  puts -nonewline $f [join $lines "\n"]
  close $f
  file delete $out/$design.lef.tmp
} else {
  write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
}
