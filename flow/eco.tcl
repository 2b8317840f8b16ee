# ECO on the routed layout of im2c

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set start [clock seconds]

# Read both corners, macros included
define_corners slow fast
read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $::env(MACROS) {
  read_liberty -corner slow $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
}
read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set_thread_count $::env(THREADS)

# Rename nets apart from instances, as in the extraction of the routed database
source [file join [file dirname [info script]] names.tcl]
rename_nets_apart $block

# Set up repair as at global route, with the wire estimates of the flow (flow/wire_rc.tcl)
source [file join [file dirname [info script]] wire_rc.tcl]
set_dont_use $::env(DONT_USE_CELLS)

# Read the constraints against the built tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
# The sign-off's exceptions of the functional mode (the read-select multicycle, whose proof is
# tests/multicycle), so that repair does not chase paths that the sign-off times over two cycles
foreach sdc $::env(EXCEPTION_SDC) {
  read_sdc $sdc
}

# Leave the scan enable free, as at global route, so that shift paths keep their hold repair.
# Its setup is judged in shift mode at 40 ns, not at the core period here.
unset_case_analysis [get_ports scan_en]
set_input_delay 0.0 -clock clk [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
# The scan data inputs are left out of setup as well, as at global route (flow/grt.tcl): the
# sign-off times them in shift mode only
set_false_path -setup -to [get_pins -hierarchical */SCD]

# Time on the extracted parasitics of each corner. Nets that repair changes are estimated from
# placement until the layout is extracted again.
source [file join [file dirname [info script]] corner_rc.tcl]
proc read_parasitics {spef} {
  read_corner_spefs $spef
}

# Count the nets that drive more loads than the kit's fanout limit of 8. STA's own count
# crashes on this design (signal 11 in CheckFanouts). Antenna diodes are left out, since their
# load shows in the capacitance and slew counts. Counted with them, the 117 diodes of the ECO's
# antenna repair on run 27 took the count from 10 to 11.
proc fanout_violations {block} {
  set diode [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set loads [llength [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "OUTPUT" ? 1 : [continue]}}]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne $diode} {
        incr loads
      }
    }
    if {$loads > 8} {
      incr count
    }
  }
  return $count
}

# Count the drivers whose nets the extraction covers only in part, which is how an open net shows
# in the parasitics: a load that no wire reaches. The list goes to the report file. On run 39 the
# ECO's detailed route left 41 clock nets open, which its router and antenna counts did not show;
# this count read 0 on the routed layout and 41 on that ECO's layout.
proc open_nets {report} {
  report_parasitic_annotation -report_unannotated > $report
  set stream [open $report]
  set text [read $stream]
  close $stream
  if {![regexp -line {^Found (\d+) partially unannotated drivers\.$} $text all count]} {
    error "no count of partially annotated drivers in $report"
  }
  return $count
}

# Measure timing, design rules, routing, antennas and open nets
proc measure {violations antennas report} {
  set figures [dict create]
  foreach scene {slow fast} {
    dict set figures setup_wns_$scene [sta::worst_slack -scene $scene -max]
    dict set figures setup_tns_$scene [sta::total_negative_slack -scene $scene -max]
    dict set figures hold_wns_$scene [sta::worst_slack -scene $scene -min]
    dict set figures hold_tns_$scene [sta::total_negative_slack -scene $scene -min]
  }
  dict set figures slew [sta::max_slew_violation_count]
  dict set figures cap [sta::max_capacitance_violation_count]
  dict set figures fanout [fanout_violations [ord::get_db_block]]
  dict set figures route $violations
  dict set figures antenna $antennas
  dict set figures opens [open_nets $report]
  return $figures
}

proc report_figures {tag figures} {
  puts "ECO figures $tag"
  foreach scene {slow fast} {
    puts [format "  %-4s setup WNS %7.3f ns  TNS %9.3f ns  hold WNS %7.3f ns  TNS %8.3f ns" $scene \
      [dict get $figures setup_wns_$scene] [dict get $figures setup_tns_$scene] \
      [dict get $figures hold_wns_$scene] [dict get $figures hold_tns_$scene]]
  }
  puts "  slew, capacitance and fanout violations: [dict get $figures slew],\
    [dict get $figures cap], [dict get $figures fanout]"
  puts "  router violations: [dict get $figures route], antenna violations: [dict get $figures antenna],\
    open nets: [dict get $figures opens]"
}

# Measure the routed layout, with the router's violations counted in its report
set report $::env(REPORT_DIR)/route_drc.rpt
if {![file exists $report]} {
  error "no router report $report to count violations in"
}
set stream [open $report]
set text [read $stream]
close $stream
set violations [regexp -all -line {^violation type} $text]

# Signal nets that the router's violations name. Each is taken off and routed again, globally and
# in detail, around the layout as it now stands.
set shorted_nets {}
foreach {all names} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
  foreach {all name} [regexp -all -inline {net:(\S+)} $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "the router's report names net $name, which the database does not have"
    }
    if {![$net isSpecial] && [lsearch -exact $shorted_nets $net] < 0} {
      lappend shorted_nets $net
    }
  }
}
puts "Signal nets in the router's violations: [llength $shorted_nets]\
  ([join [lmap net $shorted_nets {$net getName}] {, }])"
read_parasitics $::env(INPUT_SPEF)
check_antennas -report_file $::env(REPORT_DIR)/antenna_eco_before.rpt
set before [measure $violations [ant::antenna_violation_count] $::env(REPORT_DIR)/eco_parasitics_before.rpt]
report_figures "before repair" $before

# Copy the database through when nothing misses. The own fanout count starts no repair, because
# it takes in nets under case analysis (portbuf_test_mode on run 27), and repair_design frees the
# test mode for that (flow/repair_holds.tcl). Antenna and router violations start the stage too,
# since its detailed route and antenna repair can mend them.
set misses 0
foreach scene {slow fast} {
  foreach key [list setup_wns_$scene hold_wns_$scene] {
    if {[dict get $before $key] < 0} {
      incr misses
    }
  }
}
foreach key {slew cap antenna route opens} {
  incr misses [dict get $before $key]
}
if {$misses == 0} {
  file copy -force $::env(INPUT_DB) $::env(OUTPUT_DB)
  puts "Nothing to repair: $::env(INPUT_DB) copied through to $::env(OUTPUT_DB)"
  exit
}

# Note each cell's master and place and each net's pins
proc cell_key {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc pin_key {net} {
  set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}

set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [cell_key $inst]
}
set nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets [$net getName] [pin_key $net]
  }
}

# Legalize the new and resized cells only. Every other cell that is placed is locked, so that
# the routed layout around them stays as it is.
proc legalize_changed {block cells} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name] && \
        [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  join_groups $block
  detailed_placement -max_displacement {2000 800}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "Cells locked during legalization: [llength $locked]"
}

# Route on the same layers and adjustments as global routing
set_routing_layers -signal $::env(MIN_ROUTE_LAYER)-$::env(MAX_SIGNAL_LAYER) \
  -clock $::env(MIN_ROUTE_LAYER)-$::env(MAX_SIGNAL_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_SIGNAL_LAYER) 0.15

# Repair slew, capacitance and fanout, then setup and hold, with the global router following
# every change
source [file join [file dirname [info script]] regions.tcl]
source [file join [file dirname [info script]] repair_holds.tcl]
#
# Each step runs only when its own figures miss: design repair on the measured violations, setup
# and hold repair when the worst slack at that step, after the steps before it, lies below its
# margin. On run 33, design repair answered four fanout violations that the resizer counts on
# nets under case analysis (the own count found none) with chains of buf_1 and buf_2, and they
# missed setup by 0.22 ns on the register port's read path.
#
# Both timing steps keep a margin beyond the SDC's (ECO_SETUP_MARGIN, ECO_HOLD_MARGIN), for the
# change between the estimates of the rerouted nets and their extraction after the route. On run
# 35 the ECO repaired setup to +0.019 ns on the estimates and read -0.024 ns after its route, and
# fast-corner hold, +0.006 ns before and out of repair's reach at no margin, read -0.028 ns at
# u_txreg.rd_word[30] to u_reg.tx_word_seen[30], whose routes it had not touched. With the
# flow's 0.05 ns hold margin, run 33's ECO added 25 hold buffers for one endpoint at -0.005 ns.
global_route -start_incremental
set held [release_for_repair $block]
proc worst_slack_now {kind} {
  set worst {}
  foreach scene {slow fast} {
    lappend worst [sta::worst_slack -scene $scene [expr {$kind eq "setup" ? "-max" : "-min"}]]
  }
  return [tcl::mathfunc::min {*}$worst]
}
proc step_needed {step before} {
  switch $step {
    design {
      return [expr {[dict get $before slew] + [dict get $before cap] + [dict get $before fanout] > 0}]
    }
    setup {
      set worst [worst_slack_now setup]
      puts [format "ECO: setup worst slack %.3f ns, margin %.3f ns" $worst $::env(ECO_SETUP_MARGIN)]
      return [expr {$worst < $::env(ECO_SETUP_MARGIN)}]
    }
    hold {
      set worst [worst_slack_now hold]
      puts [format "ECO: hold worst slack %.3f ns, margin %.3f ns" $worst $::env(ECO_HOLD_MARGIN)]
      return [expr {$worst < $::env(ECO_HOLD_MARGIN)}]
    }
  }
}
foreach {step command} [list design [list repair_design_around_fixed $held] \
    setup [list repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_passes $::env(SETUP_PASSES) \
      -skip_buffer_removal -verbose] \
    hold [list repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose]] {
  if {![step_needed $step $before]} {
    puts "ECO: no $step repair, since nothing misses it"
    continue
  }
  if {[catch $command message]} {
    puts "REPAIR STOPPED: $step repair in the ECO ended early: $message"
  }
  # Legalize after every step that ran. On run 35 setup repair alone ran, upsized 3 cells in
  # place, and the overlaps it left failed the placement check before the route (DPL-0033).
  restore_fixed_sizes $held
  legalize_changed $block $cells
}
restore_after_repair $held

# Find the cells that were added, resized or moved and the nets whose pins changed
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name] || [dict get $cells $name] ne [cell_key $inst]} {
    lappend changed_cells $name
  }
}
set touched [dict create]
foreach name $changed_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
set changed_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  if {[dict exists $touched $name] || ![dict exists $nets $name] || [dict get $nets $name] ne [pin_key $net]} {
    lappend changed_nets $net
  }
}
# The nets in the router's violations are routed again too. Taking a pin off and putting it back
# has the global router, which follows pin changes, route each of them afresh.
foreach net $shorted_nets {
  if {[lsearch -exact $changed_nets $net] < 0} {
    lappend changed_nets $net
  }
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
}
set removed_cells [llength [lmap name [dict keys $cells] {expr {[$block findInst $name] eq "NULL" ? $name : [continue]}}]]
puts "Repair changed [llength $changed_cells] cells and [llength $changed_nets] nets,\
  and removed $removed_cells cells"

set unchanged [expr {[llength $changed_cells] == 0 && [llength $changed_nets] == 0 && $removed_cells == 0}]
if {$unchanged && [dict get $before antenna] == 0 && [dict get $before route] == 0 && [dict get $before opens] == 0} {
  global_route -end_incremental
  file copy -force $::env(INPUT_DB) $::env(OUTPUT_DB)
  puts "Repair changed nothing: $::env(INPUT_DB) copied through to $::env(OUTPUT_DB)"
  exit
}

# Take the wires off the changed nets and route them again
set unwired 0
foreach net $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
puts "Wires taken off for routing again: $unwired"
set options [list -congestion_report_file $::env(REPORT_DIR)/congestion_eco.rpt]
if {$::env(GRT_ALLOW_CONGESTION)} {
  lappend options -allow_congestion
}
global_route -end_incremental {*}$options
check_placement -verbose

# Take the wires off the nets with a non-default rule too (the clock tree's double-width rule),
# so that the detailed route lays them afresh on their guides, as the route stage does. On run 39
# the ECO's detailed route, started on the routed layout, routed again 60 of the 62 clock nets
# that keep their routed wires under that rule, and left 41 of them open. The other nets that it
# routed again (101) came through connected.
set unwired_ndr 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired_ndr
  }
}
puts "Wires taken off nets with a non-default rule: $unwired_ndr"

proc route_in_detail {} {
  set_thread_count $::env(ROUTE_THREADS)
  set start [clock seconds]
  detailed_route -output_drc $::env(REPORT_DIR)/eco_drc.rpt -droute_end_iter $::env(ROUTE_END_ITER) -verbose 1
  set_thread_count $::env(THREADS)
  puts "Detailed route in the ECO: [expr {[clock seconds] - $start}] s,\
    [drt::detailed_route_num_drvs] violations"
}
route_in_detail

# Repair the antennas that are left, those of the first route and those of rerouted long nets
check_antennas -report_file $::env(REPORT_DIR)/antenna_eco.rpt
for {set pass 0} {$pass < $::env(ANTENNA_PASSES)} {incr pass} {
  if {[ant::antenna_violation_count] == 0} {
    break
  }
  puts "Antenna violations after the ECO route: [ant::antenna_violation_count], repairing"
  repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
  route_in_detail
  check_antennas -report_file $::env(REPORT_DIR)/antenna_eco.rpt
}
set violations [drt::detailed_route_num_drvs]
set antennas [ant::antenna_violation_count]

# Write the layout before extraction, which drops the router's patches. It takes the output's
# name only once the checks below pass.
set unchecked [file rootname $::env(OUTPUT_DB)]_unchecked.odb
write_db $unchecked

set spef [file rootname $::env(OUTPUT_DB)].spef
file delete $spef
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
write_corner_spefs $spef
read_parasitics $spef
set after [measure $violations $antennas $::env(REPORT_DIR)/eco_parasitics_after.rpt]
report_figures "after repair" $after
report_checks -scenes slow -path_delay max -group_path_count 5 > $::env(REPORT_DIR)/eco_setup.rpt
report_checks -scenes fast -path_delay min -group_path_count 5 > $::env(REPORT_DIR)/eco_hold.rpt

# Judge before and after, and print them as a table that a run record can quote
set figures_file $::env(REPORT_DIR)/eco_figures.txt
set stream [open $figures_file w]
puts $stream "# ECO of $::env(INPUT_DB): figure, before, after"
dict for {name value} $before {
  puts $stream "$name $value [dict get $after $name]"
}
puts $stream "cells 0 [llength $changed_cells]"
puts $stream "nets 0 [llength $changed_nets]"
puts $stream "seconds 0 [expr {[clock seconds] - $start}]"
close $stream
puts "ECO record, $::env(INPUT_DB) to $::env(OUTPUT_DB)"
# A layout that fails the check is kept for reading, and the routed database goes on in its place
if {[catch {exec tclsh [file join [file dirname [info script]] eco_check.tcl] $figures_file} verdict]} {
  puts $verdict
  set rejected [file rootname $::env(OUTPUT_DB)]_rejected.odb
  file rename -force $unchecked $rejected
  file copy -force $::env(INPUT_DB) $::env(OUTPUT_DB)
  puts "ECO REJECTED: it failed its check. Its layout is kept as $rejected, and\
    $::env(INPUT_DB) is copied through to $::env(OUTPUT_DB)."
  exit
}
puts $verdict
file rename -force $unchecked $::env(OUTPUT_DB)
