# Global routing of im2c

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Read both corners, macros included
define_corners slow fast
read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $::env(MACROS) {
  read_liberty -corner slow $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
}
read_db $::env(INPUT_DB)

set_thread_count $::env(ROUTE_THREADS)
source [file join [file dirname [info script]] wire_rc.tcl]
set_dont_use $::env(DONT_USE_CELLS)

# Read the constraints against the built tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Leave the scan enable free, so that its net is buffered and the shift
# paths get hold repair; sign-off holds it by case analysis in every mode.
# Its setup is judged in shift mode at 40 ns, not at the core period here.
unset_case_analysis [get_ports scan_en]
set_input_delay 0.0 -clock clk [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
# For the same reason the scan data inputs are left out of setup here. Timed at the core period,
# and at half of it into the wrappers' falling-edge flops, they held hold repair back on the scan
# paths (run 39's first attempt: "Unable to repair all hold checks within margin" at +0.052 ns
# against 0.1 ns) and read as setup misses that the sign-off's func mode, with scan_en at 0, does
# not have, such as scan_in[3] to g_rx[2].u_rx.u_mem_coef.bist_addr_q[4]_reg/SCD. The sign-off
# times them in shift mode.
set_false_path -setup -to [get_pins -hierarchical */SCD]

source [file join [file dirname [info script]] clock_tree.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set max_fanout 8

# Route on the cells' grid, with Metal2 and Metal3 kept light for the detailed router
set_routing_layers -signal $::env(MIN_ROUTE_LAYER)-$::env(MAX_SIGNAL_LAYER) \
  -clock $::env(MIN_ROUTE_LAYER)-$::env(MAX_SIGNAL_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_SIGNAL_LAYER) 0.15

# Take the clock tree's wide-wire rule off unless CLOCK_NDR is set. The router drops the rule
# from one congested clock net at a time and starts its passes again, and with 62 such nets
# it had not finished after seven rounds (run 24). On run 27's tree it dropped it from 3 nets
# in 10 minutes.
if {!$::env(CLOCK_NDR)} {
  set plain 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr plain
    }
  }
  puts "Clock nets routed without their non-default rule: $plain"
}

# Route globally. Unless GRT_ALLOW_CONGESTION is set, the router stops on any overflow left
# after its congestion passes, so nothing goes on to detailed routing with overflow.
set start [clock seconds]
set options [list -congestion_iterations $::env(GRT_ITERATIONS) \
  -congestion_report_file $::env(REPORT_DIR)/congestion.rpt -verbose]
if {$::env(GRT_ALLOW_CONGESTION)} {
  lappend options -allow_congestion
}
# Keep signal wires out of Metal4 inside the SRAMs, where the macros' supply straps run the
# full height. The only Metal4 signal wire inside a macro in run 30 was the router's stubborn
# short of net21686 with a VSS strap, 2.4 um inside u_corr.u_mem_acc's pin edge, which came
# back at another strap after a second detailed route. The band of MACRO_M4_INSET um along each
# edge stays open for the vias of pin access. flow/route.tcl removes these obstructions once
# routed, so that they reach neither the DEF nor the GDS.
set m4_inset [expr {round($::env(MACRO_M4_INSET) * [[ord::get_db_block] getDbUnitsPerMicron])}]
set m4_layer [[ord::get_db_tech] findLayer Metal4]
set m4_blocked 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    odb::dbObstruction_create [ord::get_db_block] $m4_layer \
      [expr {[$box xMin] + $m4_inset}] [expr {[$box yMin] + $m4_inset}] \
      [expr {[$box xMax] - $m4_inset}] [expr {[$box yMax] - $m4_inset}]
    incr m4_blocked
  }
}
puts "Metal4 obstructions inside macros: $m4_blocked"

# Each count reads the congestion report of its own route, and only when that route's final
# congestion report has overflow left: the router leaves the report file of an earlier pass
# standing when its later passes clear the overflow (flow/congestion.tcl).
source [file join [file dirname [info script]] congestion.tcl]
file delete -force $::env(REPORT_DIR)/congestion.rpt
route_counting_overflow {*}$options
proc congested_cells {} {
  set report $::env(REPORT_DIR)/congestion.rpt
  if {$::route_overflow == 0 || ![file exists $report]} {
    if {$::route_overflow > 0} {
      error "global route left a total overflow of $::route_overflow and no congestion report"
    }
    set stream [open $report w]
    puts $stream "# the last global route ended with a total overflow of 0: no congested cell"
    close $stream
  }
  set stream [open $report]
  set congested [regexp -all -line {^violation type} [read $stream]]
  close $stream
  return $congested
}
puts "Global route: [congested_cells] congested cells (total overflow $::route_overflow),\
  [expr {[clock seconds] - $start}] s"

estimate_parasitics -global_routing
report_corner_timing "at global route"

source [file join [file dirname [info script]] regions.tcl]
# Legalize and reroute the changed nets. With clear set, the route also reroutes the nets that
# cross congested cells until none overflows (flow/congestion.tcl).
proc legalize_and_finish_route {options {clear 0}} {
  join_groups [ord::get_db_block]
  detailed_placement -max_displacement {2000 800}
  file delete -force $::env(REPORT_DIR)/congestion.rpt
  if {$clear} {
    end_incremental_clearing_congestion $options $::env(REPORT_DIR)/congestion.rpt
  } else {
    route_counting_overflow -end_incremental {*}$options
  }
  estimate_parasitics -global_routing
}
proc legalize_and_reroute {options {clear 0}} {
  global_route -start_incremental
  legalize_and_finish_route $options $clear
}
set incremental [lsearch -all -inline -not -regexp $options {^-congestion_iterations$|^[0-9]+$}]

# Balance the clock tree on the global routes, ahead of repair. On run 35 the sinks' latencies
# on its global routes came within 0.19 ns of the extracted ones, while the tree's placement
# estimate spread 0.37 ns against 0.98 ns extracted.
if {$::env(CLOCK_BALANCE)} {
  balance_clock_tree [list legalize_and_finish_route $incremental]

  # Estimate once from placement before the global routes again. Repair stopped on
  # EST-0104 (inconsistent parasitics state) when it followed the balance's incremental routes
  # directly, with the tree's new buffers and moved pins.
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  report_corner_timing "after balancing the clock tree"
}

# Repair on the global routes: slew, capacitance and fanout of the nets that the routes made
# longer, then setup and hold. Each repair is legalized and only the nets that it changed are
# routed again. Repair leaves the clock nets alone.
if {$::env(GRT_REPAIR)} {

  source [file join [file dirname [info script]] repair_holds.tcl]
  set held [release_for_repair [ord::get_db_block]]
  puts "Slew and capacitance violations before repair: [sta::max_slew_violation_count] and\
    [sta::max_capacitance_violation_count]"

  # Go on to routing when a repair stops part way, with what it had done, and say so. The
  # resizer stops on a load that it may not buffer in front of (RSZ-3006, RSZ-3009).
  # Design repair keeps GRT_REPAIR_MARGIN percent of slew and capacitance in hand: on run 29 the
  # extracted wires of the longest nets carried a third more than the global routes promised
  # (u_reg.txreq_target[4]_reg/Q at 401 fF against 300, u_corr.cell$2332/Y at 3.2 ns against 2.5).
  set margins [list -slew_margin $::env(GRT_REPAIR_MARGIN) -cap_margin $::env(GRT_REPAIR_MARGIN)]
  foreach {step command} [list design [list repair_design_around_fixed $held {*}$margins] \
      setup [list repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -max_passes $::env(SETUP_PASSES) \
        -skip_buffer_removal -verbose] \
      hold [list repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -verbose]] {
    if {[catch $command message]} {
      puts "REPAIR STOPPED: $step repair at global route ended early: $message"
    }
    # Setup repair's serial buffer chains go before its buffers are routed, and hold repair
    # then times the new buffers on their global routes, not on placement estimates
    if {$step eq "setup"} {
      remove_buffer_chains [ord::get_db_block] $::env(CHAIN_REACH_UM)
    }
    restore_fixed_sizes $held
    legalize_and_reroute $incremental $::env(GRT_CLEAR_CONGESTION)
    puts "Global route after $step repair: [congested_cells] congested cells (total overflow $::route_overflow)"
    report_corner_timing "after $step repair at global route"
  }
  restore_after_repair $held
  report_port_buffers [ord::get_db_block] "after repair at global route"
  report_direct_crossings [ord::get_db_block] "after repair at global route"
  puts "Global route after repair: [congested_cells] congested cells (total overflow $::route_overflow),\
    [expr {[clock seconds] - $start}] s from the start"
  puts "Slew and capacitance violations after repair: [sta::max_slew_violation_count] and\
    [sta::max_capacitance_violation_count]"
}

# Route every net globally once more after repair. Repair's incremental routes keep the overflow
# they make: run 38 had 1 congested cell before repair and 15 after it, while a full route of its
# repaired database with 30 congestion passes ended with none (10 passes left 1).
if {$::env(GRT_FINAL_ROUTE)} {
  file delete -force $::env(REPORT_DIR)/congestion.rpt
  route_counting_overflow {*}$options
  estimate_parasitics -global_routing
  puts "Final global route: [congested_cells] congested cells,\
    [expr {[clock seconds] - $start}] s from the start"
  report_corner_timing "after the final global route"
}

# Repair antennas on the global routes. Each pass reroutes the repaired nets through the
# congestion again, which took over 15 minutes a pass in run 24, so ANTENNA_ITERATIONS can
# leave the repair out and the antenna check below then reports what is left.
if {$::env(ANTENNA_ITERATIONS) > 0} {
  repair_antennas $::env(ANTENNA_CELL) -iterations $::env(ANTENNA_ITERATIONS)
}
check_placement -verbose
check_antennas -report_file $::env(REPORT_DIR)/antenna_grt.rpt
write_db $::env(OUTPUT_DB)

