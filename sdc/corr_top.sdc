# Top constraints shared by the modes

# Clocks
create_clock -name clk_h -period 814.6 [get_ports clk_h]
create_clock -name clk_l -period 1629.2 [get_ports clk_l]
create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]
create_clock -name hclk -period 2500.0 [get_ports hclk]
if {$mode eq "func_l"} {
  create_clock -name smp_clk -period 19550.3 [get_ports smp_clk]
} else {
  create_clock -name smp_clk -period 9775.2 [get_ports smp_clk]
}

set_clock_uncertainty -setup 24.4 [get_clocks clk_h]
set_clock_uncertainty -setup 48.9 [get_clocks clk_l]
set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -setup 75.0 [get_clocks hclk]
set_clock_uncertainty -setup [expr {$mode eq "func_l" ? 586.5 : 293.3}] [get_clocks smp_clk]
set_clock_uncertainty -hold 8.0 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Clock muxes by mode
# Hold the unused gates' enables at 0. A gate held at 1 passes no rising edge in OpenSTA, so the selected
# path is left free rather than forced on.
proc gate_enables {name} {
  get_pins -of_objects [get_cells -filter "ref_name =~ ICG*_ASAP7_75t_*" *$name] -filter "lib_pin_name == ENA"
}

# Lanes take all three clocks and mux them inside; their views keep the arcs of each, so the clocks that a
# mode stops are held at 0 on the lane pins too.
set lanes [get_cells -filter "ref_name == corr_lane" *]
switch $mode {
  func_h {
    # clk_l and scan_clk are stopped at every mux in mode H
    set_case_analysis 0 [gate_enables u_gate_l]
    set_case_analysis 0 [gate_enables u_gate_scan]
    set_case_analysis 0 [get_pins -of_objects $lanes -filter "lib_pin_name == clk_l"]
    set_case_analysis 0 [get_pins -of_objects $lanes -filter "lib_pin_name == scan_clk"]
    set core_clock clk_h
  }
  func_l {
    # clk_h and scan_clk are stopped at every mux in mode L
    set_case_analysis 0 [gate_enables u_gate_h]
    set_case_analysis 0 [gate_enables u_gate_scan]
    set_case_analysis 0 [get_pins -of_objects $lanes -filter "lib_pin_name == clk_h"]
    set_case_analysis 0 [get_pins -of_objects $lanes -filter "lib_pin_name == scan_clk"]
    set core_clock clk_l
  }
  scan_shift {
    # Every functional clock is stopped behind its test mux in shift
    set_case_analysis 0 [gate_enables u_gate_func]
    set_case_analysis 0 [get_pins -of_objects $lanes -filter "lib_pin_name == clk_h"]
    set_case_analysis 0 [get_pins -of_objects $lanes -filter "lib_pin_name == clk_l"]
    set core_clock scan_clk
  }
}
set core_period [get_property [get_clocks $core_clock] period]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so they carry 10% more each way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_256x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_256x256}]

source /opt/signoff/sdc.tcl

# Front end, north edge
set smp_inputs [get_ports {smp_data* smp_rate}]
if {$mode eq "scan_shift"} {
  set outside [at_mean_arrival scan_clk]
  set smp_max [expr {0.4 * 10000.0}]
} else {
  set outside [at_mean_arrival smp_clk]
  set smp_max [expr {0.45 * [get_property [get_clocks smp_clk] period]}]
}
set_input_delay {*}$outside -max $smp_max $smp_inputs
set_input_delay {*}$outside -min 0.0 $smp_inputs

# Navigation processor bus, south edge
# ahb_hresetn is asserted asynchronously but released on an hclk edge, as AHB-Lite requires, and the slave
# takes it as a synchronous reset (doc/interface.rst, Resets at the ports), so it is timed as a bus input. An assertion
# between edges is held for several hclk cycles, so a flop that samples it late still resets.
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp ahb_irq}]
if {$mode eq "scan_shift"} {
  set outside [at_mean_arrival scan_clk]
  set ahb_max 4000.0
} else {
  set outside [at_mean_arrival hclk]
  set ahb_max 1250.0
}
set_input_delay {*}$outside -max $ahb_max $ahb_inputs
set_input_delay {*}$outside -min 0.0 $ahb_inputs
set_output_delay {*}$outside -max $ahb_max $ahb_outputs
set_output_delay {*}$outside -min 0.0 $ahb_outputs

# Result stream and scan, on the core clock
# The result stream's delays are fractions of the core period: 367 ps out and 326 ps in at clk_h.
set outside [at_mean_arrival $core_clock]
switch $mode {
  func_h { set result_in 326.0 ; set result_out 367.0 }
  func_l { set result_in 652.0 ; set result_out 734.0 }
  scan_shift { set result_in 4000.0 ; set result_out 4000.0 }
}
set_input_delay {*}$outside -max $result_in [get_ports res_ready]
set_input_delay {*}$outside -min 0.0 [get_ports res_ready]
set_output_delay {*}$outside -max $result_out [get_ports {res_data* res_valid res_mode}]
set_output_delay {*}$outside -min 0.0 [get_ports {res_data* res_valid res_mode}]

set_input_delay {*}$outside -max [expr {0.4 * $core_period}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {0.4 * $core_period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# Scan enable
if {$mode eq "scan_shift"} {
  set_input_delay {*}$outside -max 4000.0 [get_ports scan_en]
  set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
} else {
  # scan_en is held low in functional modes
  set_case_analysis 0 [get_ports scan_en]
}

# Asynchronous and static inputs
# core_rst_n and smp_rst_n are asserted and released asynchronously and reach flops only through reset
# synchronisers. Bound each to one period of the fastest clock it meets, and drop hold, which has no meaning
# on an asynchronous input.
set_max_delay 814.6 -ignore_clock_latency -from [get_ports {core_rst_n smp_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n smp_rst_n}]

# rate_sel only requests a mode switch and is taken by a synchroniser
set_max_delay 814.6 -ignore_clock_latency -from [get_ports rate_sel]
set_false_path -hold -from [get_ports rate_sel]

# scan_mode is static while a test runs; bound it so a change still settles within a clk_h period
set_max_delay 814.6 -ignore_clock_latency -from [get_ports scan_mode]
set_false_path -hold -from [get_ports scan_mode]
# The mux's selected gate takes scan_mode at its enable, where a gating check needs a clocked arrival, so the
# port is also given one at the start of the mode's core clock.
set_input_delay 0.0 -clock $core_clock [get_ports scan_mode]

# Clock domain crossings
# Every path between two asynchronous clocks is a synchroniser input, a reset synchroniser's clear, or FIFO and
# bridge data held behind a synchronised pointer or toggle. Each is bounded by the faster clock's period, so that
# Gray pointer bits and the data they cover arrive within one capture cycle, and has no hold check.
# The scan chains cross domains too, once from smp_clk flops to core flops and once from core flops to hclk flops
# (flow/scan_restitch.tcl orders them so, and never joins smp_clk and hclk flops). With scan_en held at 0 here such
# a hop carries no functional data; it falls under the same bound, and mode scan_shift times it, hold included,
# on scan_clk.
proc bound {from to} {
  expr {min([get_property [get_clocks $from] period], [get_property [get_clocks $to] period])}
}

# In shift every domain runs on scan_clk, so these crossings exist in the functional modes only
if {$mode ne "scan_shift"} {
  # Sample FIFO, front end to core
  set_max_delay [bound smp_clk $core_clock] -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks $core_clock]
  set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks $core_clock]

  # Sample FIFO read pointer and resets, core to front end
  set_max_delay [bound $core_clock smp_clk] -ignore_clock_latency -from [get_clocks $core_clock] -to [get_clocks smp_clk]
  set_false_path -hold -from [get_clocks $core_clock] -to [get_clocks smp_clk]

  # AHB bridge request, bus to core
  set_max_delay [bound hclk $core_clock] -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks $core_clock]
  set_false_path -hold -from [get_clocks hclk] -to [get_clocks $core_clock]

  # AHB bridge acknowledge, read data and interrupt, core to bus
  set_max_delay [bound $core_clock hclk] -ignore_clock_latency -from [get_clocks $core_clock] -to [get_clocks hclk]
  set_false_path -hold -from [get_clocks $core_clock] -to [get_clocks hclk]
}

# Clock mux enables, each qualified by the other side's synchronised enable
set_max_delay 814.6 -ignore_clock_latency -from [get_clocks clk_h] -to [get_clocks clk_l]
set_false_path -hold -from [get_clocks clk_h] -to [get_clocks clk_l]
set_max_delay 814.6 -ignore_clock_latency -from [get_clocks clk_l] -to [get_clocks clk_h]
set_false_path -hold -from [get_clocks clk_l] -to [get_clocks clk_h]
# In shift the core registers run on scan_clk, and clk_sel, a core register, feeds each mux's enable
# synchroniser, which runs on the raw clk_h or clk_l: a synchroniser input like the enables above. Timed as
# synchronous, it read -1,089.5 ps of setup at SS on run top-13 (make check-flat-timing, mode scan_shift).
if {$mode eq "scan_shift"} {
  foreach clock {clk_h clk_l} {
    set_max_delay 814.6 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks $clock]
    set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks $clock]
  }
}
