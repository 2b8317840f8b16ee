# Detailed routing of im2c

read_db $::env(INPUT_DB)
set_thread_count $::env(ROUTE_THREADS)

# Route in detail on the guides of the global route
set start [clock seconds]
set_routing_layers -signal $::env(MIN_ROUTE_LAYER)-$::env(MAX_SIGNAL_LAYER) \
  -clock $::env(MIN_ROUTE_LAYER)-$::env(MAX_SIGNAL_LAYER)
detailed_route -output_drc $::env(REPORT_DIR)/route_drc.rpt -droute_end_iter $::env(ROUTE_END_ITER) -verbose 1
puts "Detailed route: [expr {[clock seconds] - $start}] s"

# Repair the antennas that the router's own layer choices made (7 nets in run 30, all clear on
# the global routes before) with diodes on the detailed routes, and route the changed nets
# again, up to ANTENNA_DRT_PASSES times
check_antennas -report_file $::env(REPORT_DIR)/antenna_route_first.rpt
puts "Antenna violations after detailed routing: [ant::antenna_violation_count]"
for {set pass 1} {$pass <= $::env(ANTENNA_DRT_PASSES) && [ant::antenna_violation_count] > 0} {incr pass} {
  set start [clock seconds]
  repair_antennas $::env(ANTENNA_CELL) -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN)
  check_placement
  detailed_route -output_drc $::env(REPORT_DIR)/route_drc.rpt -droute_end_iter $::env(ROUTE_END_ITER) -verbose 1
  puts "Antenna pass $pass after detailed routing: [expr {[clock seconds] - $start}] s"
  check_antennas -report_file $::env(REPORT_DIR)/antenna_route_pass$pass.rpt
  puts "Antenna violations after pass $pass: [ant::antenna_violation_count]"
}

# Report violations and antennas
set violations [drt::detailed_route_num_drvs]
puts "Router violations: $violations"
check_antennas -report_file $::env(REPORT_DIR)/antenna_route.rpt
puts "Antenna violations: [ant::antenna_violation_count]"

# Remove the Metal4 obstructions that global routing put inside the macros
set removed 0
foreach obstruction [[ord::get_db_block] getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "Metal4"} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
puts "Metal4 obstructions removed: $removed"

write_db $::env(OUTPUT_DB)
if {$violations > 0 && !$::env(ROUTE_ACCEPT_VIOLATIONS)} {
  error "$violations routing violations remain"
}
if {$violations > 0} {
  puts "ROUTE_ACCEPT_VIOLATIONS is set: the layout goes on to finishing with $violations violations"
}
