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

# Clock tree cells: low-Vt buffers, sized by the tree builder
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L

# Filler cells, widest first
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
