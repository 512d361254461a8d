# Top power grid

# Taps in the rows that tapcell leaves sparse. In the six rows under the lanes' halo, where the staging flops
# stand, tapcell places few taps (gaps of 88 to 250 um), and the routed top of run top-11 had 520 cells more than
# 30 um from a tap of its row, the farthest 61.83 um. Every gap between two taps of a row that is wider than 54 um
# gets taps at even spaces on the row's sites, so that no site is more than 27 um from a tap of its own row
# (tapcell's own pattern leaves gaps of 49.9 um; 45 taps are added on the floorplan of run top-11).
proc fill_row_taps {max_gap_um} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set max_gap [expr {round($max_gap_um * $unit)}]
  set master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
  if {$master eq "NULL"} { error "fill_row_taps: no tap cell master" }
  set width [$master getWidth]
  array set taps {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} { continue }
    lassign [$inst getLocation] x y
    lappend taps($y) $x
  }
  set added 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set site [[$row getSite] getWidth]
    set xs {}
    if {[info exists taps($y)]} {
      foreach x $taps($y) { if {$x >= $x0 && $x < $x1} { lappend xs $x } }
    }
    if {[llength $xs] == 0} { error "fill_row_taps: row [$row getName] has no tap or endcap" }
    set xs [lsort -integer $xs]
    foreach a [lrange $xs 0 end-1] b [lrange $xs 1 end] {
      set gap [expr {$b - $a - $width}]
      if {$gap <= $max_gap} { continue }
      set count [expr {int(ceil(double($gap) / $max_gap)) - 1}]
      for {set k 1} {$k <= $count} {incr k} {
        set x [expr {$a + $width + $k * ($gap - $width) / ($count + 1)}]
        set x [expr {$x0 + (($x - $x0) / $site) * $site}]
        set inst [odb::dbInst_create $block $master "TAP_FILL_$added"]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus LOCKED
        incr added
      }
    }
  }
  puts "fill_row_taps: $added taps added"
  if {$added == 0} { error "fill_row_taps: no row needed a tap, so the tapcell pattern has changed; read it again" }
}
fill_row_taps 54

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, taken up by M5 straps to the M6 and M7 straps, supply pins on M7
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 straps at 5.4 um. Each one's via stacks from M2 block M3 and M4 beside it, which made the lane's grid
# unroutable at 2.976 um (run lane-2); the top had 10.8 um from run top-4. At 10.8 um the static drop of run
# top-11's workload reached 15.2 mV (2.17%) along the M1 and M2 rails, at clock buffers that stand at the end of
# a row beside an SRAM column, 6.4 um from the nearest strap, with 2.5 mV at the strap itself.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 2.0 -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Vias between M6 and M7 straps are spread to the deck's cut spacing
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}

# Lanes: their M5 straps meet the top's M6
define_pdn_grid -name lanes -macro -cells corr_lane -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid lanes -layers {M5 M6}

# SRAMs: M5 straps over each one join its M4 supply pins to M6
define_pdn_grid -name srams -macro -cells {fakeram_256x64 fakeram_256x128 fakeram7_256x256} -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
