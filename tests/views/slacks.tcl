# Worst slacks of im2c under one SDC

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(CORNER)
set stdcell_lib [dict get {
  slow sg13g2_stdcell_slow_1p08V_125C
  typ  sg13g2_stdcell_typ_1p20V_25C
  fast sg13g2_stdcell_fast_1p32V_m40C
} $corner]
set sram_suffix [dict get {
  slow slow_1p08V_125C
  typ  typ_1p20V_25C
  fast fast_1p32V_m55C
} $corner]

# Load the routed design at one corner
read_liberty $kit/sg13g2_stdcell/lib/$stdcell_lib.lib
foreach macro $::env(MACROS) {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_suffix.lib
}
read_db $::env(INPUT_DB)
read_spef $::env(INPUT_SPEF)

# Read the constraints as the routed design is timed
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
# The exceptions that the sign-off reads beside the mode's SDC, on the project's side only
foreach sdc [expr {[info exists ::env(CHECK_EXCEPTIONS)] ? $::env(CHECK_EXCEPTIONS) : ""}] {
  read_sdc $sdc
}

# Report the worst slacks, overall and on port paths
proc port_slack {side args} {
  set ends [find_timing_paths -path_delay $side {*}$args -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return none
  }
  return [format %.4f [get_property [lindex $ends 0] slack]]
}
foreach {label side} {setup max hold min} {
  puts [format "SLACK %-5s worst %s" $label [format %.4f [sta::worst_slack -$side]]]
  puts [format "SLACK %-5s total %s" $label [format %.4f [sta::total_negative_slack -$side]]]
  puts [format "SLACK %-5s in    %s" $label [port_slack $side -from [all_inputs -no_clocks]]]
  puts [format "SLACK %-5s out   %s" $label [port_slack $side -to [all_outputs]]]
}
