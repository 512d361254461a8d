# Kit views and session settings

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set design $::env(DESIGN)
set out $::env(OUT)
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $threads
suppress_message STA 1212
suppress_message ODB 0227
suppress_message PPL 0070

set macro_names {fakeram_256x64 fakeram_256x128 fakeram7_256x256}

# Read technology, cells and macros
proc read_views {} {
  global platform macro_names
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach name $macro_names {
    read_lef $platform/lef/$name.lef
  }
  if {[info exists ::env(BLOCK_LEF)]} {
    foreach file $::env(BLOCK_LEF) { read_lef $file }
  }
}

# Liberty of one corner (SS, TT or FF); the SRAMs have a typical view only
proc corner_liberty {corner} {
  global lib_dir macro_names
  set files {}
  foreach vt {L R SL} {
    lappend files $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  foreach name $macro_names {
    lappend files $lib_dir/$name.lib
  }
  set variable BLOCK_LIB_$corner
  if {[info exists ::env($variable)]} {
    lappend files {*}$::env($variable)
  }
  return $files
}

proc read_corner {corner} {
  foreach file [corner_liberty $corner] { read_liberty $file }
}

# Wire parasitics for estimates before extraction
proc set_parasitics {} {
  global platform
  source $platform/setRC.tcl
  # Clock nets run on M5 and above, whose resistance is far below the platform's clock estimate
  set_wire_rc -clock -layer M5
}

# Constraints of one mode
proc read_mode {mode} {
  global design
  read_sdc sdc/${design}_$mode.sdc
}

proc dont_use_cells {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* TIE*}
}

# Routing layers by level: the lane stays on M1 to M5 under the top's straps.
# The lane's clock nets may take M2 and M3 as well. Held to M4 and M5 (run lane-2), they crowded M4 in the
# register file, where the gated branches' buffers cluster: of 1,842 overflowed edges at a reserve of 0.3 and
# 0.2, 481 were horizontal, at x 30 to 50 um and y 40 to 80 um.
proc routing_layers {} {
  global design
  if {$design eq "corr_lane"} {
    set_routing_layers -signal M2-M5 -clock M2-M5
  } else {
    set_routing_layers -signal M2-M7 -clock M4-M7
  }
}

# Global routing reserve by layer, read by routability-driven placement and by global routing.
# M2 and M3 lose tracks to the cells' M1 pin access and to the grid's via stacks, which the global router does
# not see: with 0.1 and 0.05 the lane routed globally without overflow on 42% of the tracks, and the detailed
# router then began with 57,017 violations on M2 to M4 (run lane-2, attempt 3). M4 and above keep a small one.
proc routing_reserve {} {
  global design
  set top [expr {$design eq "corr_lane" ? "M5" : "M7"}]
  set_global_routing_layer_adjustment M2 0.3
  set_global_routing_layer_adjustment M3 0.2
  set_global_routing_layer_adjustment M4-$top 0.05
}
