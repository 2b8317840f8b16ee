# Detailed routing of im2c

read_db $::env(INPUT_DB)
set_thread_count $::env(ROUTE_THREADS)

# Route in detail on the guides of the global route
set start [clock seconds]
set_routing_layers -signal $::env(MIN_ROUTE_LAYER)-$::env(MAX_SIGNAL_LAYER) \
  -clock $::env(MIN_ROUTE_LAYER)-$::env(MAX_SIGNAL_LAYER)
detailed_route -output_drc $::env(REPORT_DIR)/route_drc.rpt -droute_end_iter $::env(ROUTE_END_ITER) -verbose 1
puts "Detailed route: [expr {[clock seconds] - $start}] s"

# Report violations and antennas
set violations [drt::detailed_route_num_drvs]
puts "Router violations: $violations"
check_antennas -report_file $::env(REPORT_DIR)/antenna_route.rpt
puts "Antenna violations: [ant::antenna_violation_count]"

write_db $::env(OUTPUT_DB)
if {$violations > 0 && !$::env(ROUTE_ACCEPT_VIOLATIONS)} {
  error "$violations routing violations remain"
}
if {$violations > 0} {
  puts "ROUTE_ACCEPT_VIOLATIONS is set: the layout goes on to finishing with $violations violations"
}
