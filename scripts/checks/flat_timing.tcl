# Flat timing of one level, mode and corner in OpenSTA
#
# Run from the repository root by scripts/checks/flat_timing.py, which sets LEVEL, MODE, CORNER, REPORT and
# the netlist and SPEF variables.

set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set report $::env(REPORT)
file mkdir $report

# Let flow/common.tcl load in a plain OpenSTA session, for its Liberty list
proc set_thread_count {count} {}
proc suppress_message {tool id} {
  if {$tool eq "STA"} { suppress_msg $id }
}
set ::env(DESIGN) $level
set ::env(OUT) $report
foreach variable [array names ::env BLOCK_LIB_*] { unset ::env($variable) }
source flow/common.tcl

# Read the corner's cells and SRAMs
foreach file [corner_liberty $corner] {
  puts "flat: liberty $file"
  read_liberty $file
}

# Read and link the netlists
# Taps, fillers and decaps have no Liberty and become empty black boxes. Any other missing module is a
# problem, which the caller finds among the warnings.
puts "flat: netlist $::env(LANE_NETLIST)"
read_verilog $::env(LANE_NETLIST)
if {$level eq "corr_top"} {
  puts "flat: netlist $::env(TOP_NETLIST)"
  read_verilog $::env(TOP_NETLIST)
}
link_design $level
puts "flat: linked $level, [llength [get_cells -hierarchical *]] instances"

# Find the lane instances as the top's constraints do. The names are kept under a name of the script's own: the
# top's SDC sets a global 'lanes' to the lane cells, which the second read of the parasitics took for names and
# stopped on (Error 276, run top-11's first reading).
if {$level eq "corr_top"} {
  set flat_lanes {}
  foreach lane [get_cells -filter "ref_name == corr_lane" *] { lappend flat_lanes [get_full_name $lane] }
  set flat_lanes [lsort $flat_lanes]
  puts "flat: lane instances [join $flat_lanes { }]"
  puts "flat: RESULT lanes [llength $flat_lanes]"
} else {
  set flat_lanes {}
}

# Read parasitics: the level's own, then each lane's under its instance
proc read_parasitics {lanes} {
  global level
  set own [expr {$level eq "corr_top" ? $::env(TOP_SPEF) : $::env(LANE_SPEF)}]
  puts "flat: spef $own"
  read_spef $own
  foreach lane $lanes {
    puts "flat: spef $::env(LANE_SPEF) for $lane"
    read_spef -path $lane $::env(LANE_SPEF)
  }
}
if {$::env(NO_SPEF) eq "1"} {
  puts "flat: RESULT spef missing"
} else {
  read_parasitics $flat_lanes
}

# Read the mode's constraints with the clocks propagated
# Each object query of the SDC is watched while it is read, because OpenSTA passes a filter that matches
# nothing without a word, and the exception or case analysis behind it is then silently lost.
set empty_queries 0
foreach command {get_cells get_pins get_ports get_nets get_clocks get_lib_cells} {
  rename $command ::flat_original_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [uplevel 1 [linsert $args 0 ::flat_original_COMMAND]]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      puts "flat: sdc query matches nothing: COMMAND $args"
      incr ::empty_queries
    }
    return $found
  }]
}
set ::clock_tree_built 1
set sdc $::env(SDC_DIR)/${level}_$mode.sdc
puts "flat: sdc $sdc"
read_sdc $sdc
foreach command {get_cells get_pins get_ports get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename ::flat_original_$command $command
}
puts "flat: RESULT empty_queries $empty_queries"

# Read the parasitics again, because the SDC sets the port loads after the first read. Every file is read
# again, because a second read of the top's SPEF alone drops the lane part of each net that crosses a lane pin.
if {$::env(NO_SPEF) ne "1"} {
  read_parasitics $flat_lanes
}

# Count unannotated nets
report_parasitic_annotation -report_unannotated > $report/annotation.txt
set text [read [set handle [open $report/annotation.txt]]]
close $handle
foreach line [split $text "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} { puts "flat: RESULT unannotated_drivers $count" }
  if {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} { puts "flat: RESULT partial_drivers $count" }
}

# Check the constraints: clocks, endpoints, loops
check_setup -verbose -no_clock -unconstrained_endpoints -loops -generated_clocks > $report/check_setup.txt
set text [read [set handle [open $report/check_setup.txt]]]
close $handle
set problems 0
foreach line [split $text "\n"] {
  if {[regexp {^Warning} $line]} {
    puts "flat: check_setup $line"
    incr problems
  }
}
puts "flat: RESULT check_setup $problems"

# Count the clocks that reach each register
# check_setup -multiple_clock of this OpenSTA lists every register behind the clock muxes, although the timer
# propagates one clock to each once case analysis closes the unused gates. The clocks are counted as the
# timer propagates them instead.
set multiple 0
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] > 1} {
    if {$multiple < 5} {
      set names {}
      foreach clock $clocks { lappend names [get_full_name $clock] }
      puts "flat: clocks [get_full_name $pin] has [join $names {, }]"
    }
    incr multiple
  }
}
puts "flat: RESULT multiple_clocks $multiple"

# Find inputs without an input delay whose paths have no other bound
check_setup -verbose -no_input_delay > $report/no_input_delay.txt
set unbound 0
set text [read [set handle [open $report/no_input_delay.txt]]]
close $handle
foreach line [split $text "\n"] {
  if {![regexp {^  (\S+)$} $line -> name]} continue
  set port [get_ports -quiet $name]
  if {$port eq ""} {
    puts "flat: input $name is named by check_setup but not found"
    incr unbound
    continue
  }
  set paths [find_timing_paths -from $port -path_delay max -group_path_count 1]
  if {[llength $paths] == 0 || [get_property [lindex $paths 0] slack] eq "INF"} {
    puts "flat: input $name has no input delay and no bounded path"
    incr unbound
  }
}
puts "flat: RESULT unbound_inputs $unbound"

# Worst setup and hold slack, with the paths for the report
foreach {side name} {max setup min hold} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts "flat: RESULT $name none"
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  puts "flat: RESULT $name $slack [get_full_name [get_property $path endpoint]]"
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $report/${name}_paths.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report/electrical.txt
puts "flat: RESULT done"
