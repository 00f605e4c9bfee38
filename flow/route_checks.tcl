# ROUTER CHECK
# The router's own check on the wires as they stand; its report lists each
# marker.
proc router_violations {report} {
  file delete $report
  detailed_route -check_only -output_drc $report
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}

# GLOBAL ROUTE OVERFLOW
# Gcell edges over their adjusted capacity, as the congestion report lists
# them; the router writes no report without overflow.
proc congestion_violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}
