# Congestion left after global routing and repair

# End an incremental global route, and reroute what crosses the congested cells until none
# overflows. Without -allow_congestion the router reroutes the changed nets and then, for as long
# as overflow is left anywhere on the grid, adds every net whose route crosses a congested cell and
# routes them again, up to 30 rounds, before it stops with GRT-0232. With no changed net it does
# no such round and stops with GRT-0116 if any cell overflows. On either error the routes that it
# made are kept, and one more incremental route, which changes no net and allows the congestion,
# writes their guides. Returns 1 when the route ended without overflow.
proc end_incremental_clearing_congestion {options report} {
  set plain [lsearch -all -inline -not -exact $options -allow_congestion]
  file delete -force $report
  if {[catch {global_route -end_incremental {*}$plain} message]} {
    puts "CONGESTION LEFT: the incremental route that clears the congested cells ended with: $message"
    global_route -start_incremental
    global_route -end_incremental {*}$options
    return 0
  }
  return 1
}
