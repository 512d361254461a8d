# Global routing

source flow/backend.tcl

read_db $out/4_cts.odb
read_slow_fast
set ::clock_tree_built 1
read_mode func_h
set_parasitics
dont_use_cells
routing_layers
# The top's clock nets may take M2 and M3 as well. Held to M4 to M7, the collector's gated branches on run
# top-18's tree detoured round the SRAM columns, where those layers carry the overflow; a probe of the global
# route on that tree with M2 to M7 for the clock read hold at SS at -166.7 ps against -232.1 ps with M4 to M7,
# and setup at -435.4 against -477.4 ps, on the global route's estimate before repair (runs/top_19.rst).
if {$design eq "corr_top"} {
  set_routing_layers -signal M2-M7 -clock M2-M7
}

# Route globally and repair on its estimate, with the reserve of flow/common.tcl. The top keeps the smaller
# reserve of run top-3 on M2 and M3, where it routed without overflow in 13 minutes on 13% of its tracks: with
# 0.3 and 0.2 (run top-4) it was still removing overflow after 75 minutes.
# The top also keeps no reserve on M4 to M7. With the repaired RTL (run top-18) its route overflowed on the
# horizontal layers beside the SRAM columns at x 330 to 420 um, over which only M6 crosses: a probe of ten
# congestion iterations left 657 overflows with the reserve of 0.05 (M4 380, M6 182, M2 31) and 338 without it
# (M4 119, M5 133, M6 46, M7 40, none on M2 and M3).
routing_reserve
if {$design eq "corr_top"} {
  set_global_routing_layer_adjustment M2-M3 0.1
  set_global_routing_layer_adjustment M4-M7 0.0
}
global_route -congestion_iterations 50 -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing
global_route -start_incremental
# Mend the slew and load limits on the global route's wires before timing repair: the lane of run lane-3 was
# routed with 461 pins over the slew limit at sign-off. The top frees scan_en for this repair as well: its
# split clock gates' test-enable pins hang on the scan_en tree, which the functional mode holds at 0 and a
# repair leaves alone as a constant (flow/corr_top_cts.tcl). The lane's clock gates are not split, and its
# scan_en tree is repaired at placement (flow/place.tcl).
source flow/scan_enable.tcl
if {$design eq "corr_top"} {
  free_scan_enable
  repair_design
} else {
  repair_design
  free_scan_enable
}
# The top repairs its worst path only, as at placement: a full pass over its misses, which come from the RTL,
# had not ended after an hour on run top-3
if {$design eq "corr_top"} {
  repair_timing -setup -setup_margin 5 -repair_tns 0
} else {
  repair_timing -setup -setup_margin 5
}
# The top's hold is repaired at the tree stage, with a margin for the global route's later clock arrival:
# here each hold buffer is routed again before the next one is chosen, and run top-5's hold repair at this
# stage placed 271 buffers in about 90 minutes on one thread. The hold that the top misses on this estimate
# (-79.6 ps on 2,001 endpoints in run top-11) stays a listed miss until a repair on the routed database, which
# flow/eco.tcl tries and which is not yet a stage of the build.
if {$design ne "corr_top"} {
  repair_timing -hold -hold_margin 6 -max_buffer_percent 5
}
hold_scan_enable
# Cells that the repairs laid over a macro, reported before the legalisation. On run top-12 the slew repair
# laid one buffer (load_slew48450) where no row lay within the legaliser's default window of 500 sites and
# 100 rows (27 um each way), and the stage stopped with DPL-0036 and no database. Such a point lies in the
# middle of a lane (111.4 by 123.7 um) or over the decoder's two abutting SRAMs, each more than 27 um from a
# row, so the top's window is 70 um each way, past half a lane's height; the legaliser searches nearest
# sites first, so a cell that has a row within the default window is laid where it was before.
proc report_cells_over_macros {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
    lassign [$inst getLocation] x y
    foreach box $boxes {
      lassign $box macro x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        puts [format "over macro: %s at (%.2f, %.2f) um over %s" [$inst getName] \
          [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $macro]
        incr count
        break
      }
    }
  }
  puts "over macro: $count cells before legalisation"
}
if {$design eq "corr_top"} {
  report_cells_over_macros
  detailed_placement -max_displacement {70 70}
} else {
  detailed_placement
}
check_placement -verbose
global_route -end_incremental
write_db $out/5_1_grt.odb
set stage grt
source flow/report.tcl
