# Count the violations that a detailed route left, from its report, and print them on a line of their own
# ("route: N violations left"), which the build shows. A missing report stops the stage.
proc route_violations {report} {
  if {![file exists $report]} { error "route: no violation report $report" }
  set in [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $in]]
  close $in
  puts "route: $count violations left ($report)"
  return $count
}
