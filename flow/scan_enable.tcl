# scan_en during repair
#
# The functional SDC holds scan_en at 0. Repair frees it, so that the shift paths get hold repair on the same
# tree, and gives it the shift mode's earliest arrival, 0 ps from the mean clock arrival at the registers:
# freed with no input delay, its paths to the scan flops' SE pins were left unconstrained, and lane-3 missed
# hold there by 54.1 ps at SS in scan_shift. With no late arrival, it adds no setup path.

proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival clk_h] -min 0.0 [get_ports scan_en]
}

proc hold_scan_enable {} {
  set_case_analysis 0 [get_ports scan_en]
}
