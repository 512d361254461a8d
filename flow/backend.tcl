# Settings of the stages after placement

source flow/common.tcl

# Slow and fast corners in one session, for hold repair after the tree
proc read_slow_fast {} {
  define_corners SS FF
  foreach corner {SS FF} {
    foreach file [corner_liberty $corner] { read_liberty -corner $corner $file }
  }
}

# Top routing layer by level
set route_top [expr {$design eq "corr_lane" ? "M5" : "M7"}]

# Clock tree cells: super-low-Vt buffers, sized by the tree builder, to keep the insertion delay short
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx12f_ASAP7_75t_SL

# Swap the clock muxes' and clock gates' cells for faster ones of the same function. The wrappers name
# small regular-Vt cells, which cost about a third of the insertion budget at the slow corner.
proc speed_clock_cells {} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    set new ""
    if {$master eq "ICGx1_ASAP7_75t_R"} {
      set new ICGx2_ASAP7_75t_SL
    } elseif {$master eq "OR2x2_ASAP7_75t_R" && [string match *u_clock_mux.u_or_func $name]} {
      set new OR2x4_ASAP7_75t_SL
    } elseif {$master eq "OR2x2_ASAP7_75t_R" && [string match *u_clock_mux.u_or_out $name]} {
      set new OR2x6_ASAP7_75t_SL
    }
    if {$new eq ""} continue
    $inst swapMaster [[ord::get_db] findMaster $new]
    incr count
  }
  puts "clock cells: $count swapped for faster cells"
  if {$count == 0} { error "clock cells: no clock mux or gate cell found" }
}

# Filler cells, widest first
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
