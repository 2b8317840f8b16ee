# Congestion of the global routes

# Run one global_route command and keep the total overflow of its final congestion report in
# ::route_overflow. The router writes its congestion report file while it still has overflow
# and leaves it standing when its later passes clear it (a trial full route of run 40's
# repaired database: 14 cells in the file, total overflow 0 in the final report), so the file
# alone does not say whether congestion is left. A route whose output has no final congestion
# report stops the stage.
proc route_counting_overflow {args} {
  tee -variable output [list global_route {*}$args]
  set totals [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $output]
  if {[llength $totals] == 0} {
    error "global_route $args wrote no final congestion report"
  }
  set ::route_overflow [lindex $totals end]
  return $::route_overflow
}

# End an incremental global route, and reroute what crosses the congested cells until none
# overflows. Without -allow_congestion the router reroutes the changed nets and then, for as long
# as overflow is left anywhere on the grid, adds every net whose route crosses a congested cell and
# routes them again, up to 30 rounds, before it stops with GRT-0232. With no changed net it does
# no such round and stops with GRT-0116 if any cell overflows. On either error the routes that it
# made are kept, and one more incremental route, which changes no net and allows the congestion,
# writes their guides and reports the overflow left. Returns 1 when the route ended without
# overflow.
proc end_incremental_clearing_congestion {options report} {
  set plain [lsearch -all -inline -not -exact $options -allow_congestion]
  file delete -force $report
  if {[catch {route_counting_overflow -end_incremental {*}$plain} message]} {
    puts "CONGESTION LEFT: the incremental route that clears the congested cells ended with: $message"
    global_route -start_incremental
    route_counting_overflow -end_incremental {*}$options
    return 0
  }
  return 1
}
