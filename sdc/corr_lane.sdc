# Lane constraints shared by the modes

# Clocks
create_clock -name clk_h -period 814.6 [get_ports clk_h]
create_clock -name clk_l -period 1629.2 [get_ports clk_l]
create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]

set_clock_uncertainty -setup 24.4 [get_clocks clk_h]
set_clock_uncertainty -setup 48.9 [get_clocks clk_l]
set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 8.0 [get_clocks {clk_h clk_l scan_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Clock mux by mode
# Hold the unused gates' enables at 0. A gate held at 1 passes no rising edge in OpenSTA, so the selected
# path is left free rather than forced on.
set gate_h [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*_ASAP7_75t_*" *u_gate_h] -filter "lib_pin_name == ENA"]
set gate_l [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*_ASAP7_75t_*" *u_gate_l] -filter "lib_pin_name == ENA"]
set gate_func [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*_ASAP7_75t_*" *u_gate_func] -filter "lib_pin_name == ENA"]
set gate_scan [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*_ASAP7_75t_*" *u_gate_scan] -filter "lib_pin_name == ENA"]
switch $mode {
  func_h {
    # clk_l and scan_clk are stopped at the mux in mode H
    set_case_analysis 0 $gate_l
    set_case_analysis 0 $gate_scan
    set core_clock clk_h
  }
  func_l {
    # clk_h and scan_clk are stopped at the mux in mode L
    set_case_analysis 0 $gate_h
    set_case_analysis 0 $gate_scan
    set core_clock clk_l
  }
  scan_shift {
    # Both functional clocks are stopped behind the test mux in shift
    set_case_analysis 0 $gate_func
    set core_clock scan_clk
  }
  views {
    # The views keep the arcs of every clock, and the top selects them by case analysis on the lane's clock pins
    set core_clock clk_h
  }
}
set core_period [get_property [get_clocks $core_clock] period]

# Drivers and loads
# The outside is a staging flop of the top about 40 um away. The abstract views are written without drivers,
# because the timing model would count the driver into every arc.
set data_inputs [get_ports {sample_* cfg_valid cfg_write cfg_slot* cfg_addr* cfg_wdata* code_rsp_* dump_accept scan_in*}]
set data_outputs [get_ports {cfg_ack cfg_rdata* code_req_* dump_valid dump_slot* dump_tap* dump_epoch* dump_i* dump_q* scan_out*}]
if {![info exists ::abstract_view] || !$::abstract_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10.0 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port budgets
# The boundary is registered on both sides, so each side gets half the core period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $core_clock]
set_input_delay {*}$outside -max [expr {0.5 * $core_period}] $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max [expr {0.5 * $core_period}] $data_outputs
set_output_delay {*}$outside -min 0.0 $data_outputs

# Scan enable
if {$mode eq "scan_shift"} {
  set_input_delay {*}$outside -max [expr {0.5 * $core_period}] [get_ports scan_en]
  set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
} else {
  # scan_en is held low in functional modes
  set_case_analysis 0 [get_ports scan_en]
}

# Asynchronous and static inputs
# clk_sel is sampled by the mux's own synchronisers. Bound it to one clk_h period so a switch is seen
# within a known time, and drop hold, which has no meaning across the crossing.
set sync_first [get_cells {*u_clock_mux.enable_h_stage0* *u_clock_mux.enable_l_stage0*}]
set_max_delay 814.6 -ignore_clock_latency -from [get_ports clk_sel] -to $sync_first
set_false_path -hold -from [get_ports clk_sel]

# core_rst_n is asserted asynchronously and released through the reset synchronisers, so it is bounded like
# clk_sel and has no hold check.
set_max_delay 814.6 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# scan_mode is static while a test runs. Bound it so it still settles within a clk_h period after a change.
set_max_delay 814.6 -ignore_clock_latency -from [get_ports scan_mode]
set_false_path -hold -from [get_ports scan_mode]
# The mux's selected gate takes scan_mode at its enable, where a gating check needs a clocked arrival, so the
# port is also given one at the start of the mode's core clock.
set_input_delay 0.0 -clock $core_clock [get_ports scan_mode]

# Mux enable crossings
# Each side's enable is qualified by the other side's synchronised enable. Bound the hop to one clk_h period
# and drop hold, because the two clocks are asynchronous.
set sync_last_h [get_cells *u_clock_mux.enable_h_stage1*]
set sync_last_l [get_cells *u_clock_mux.enable_l_stage1*]
set sync_first_h [get_cells *u_clock_mux.enable_h_stage0*]
set sync_first_l [get_cells *u_clock_mux.enable_l_stage0*]
set_max_delay 814.6 -ignore_clock_latency -from $sync_last_h -to $sync_first_l
set_false_path -hold -from $sync_last_h -to $sync_first_l
set_max_delay 814.6 -ignore_clock_latency -from $sync_last_l -to $sync_first_h
set_false_path -hold -from $sync_last_l -to $sync_first_h
