# Clock tree and hold-buffer check

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set max_insertion [expr {[info exists ::env(MAX_INSERTION_NS)] ? $::env(MAX_INSERTION_NS) : 3.0}]
set max_skew      [expr {[info exists ::env(MAX_SKEW_NS)] ? $::env(MAX_SKEW_NS) : 0.6}]
set max_hold_pct  [expr {[info exists ::env(MAX_HOLD_PCT)] ? $::env(MAX_HOLD_PCT) : 10.0}]
set failures 0

# Read the slow corner and the database
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Take extracted parasitics when given, else estimate from placement
if {[info exists ::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
  puts "clock check: parasitics from $::env(CHECK_SPEF)"
} else {
  set_wire_rc -signal -layer Metal3
  set_wire_rc -clock -layer Metal4
  estimate_parasitics -placement
  puts "clock check: parasitics estimated from placement"
}

# Latency extremes of a clock from the timer's latency report, as {sections insertion skew}
proc latency_figures {clock} {
  sta::redirect_string_begin
  report_clock_latency -clock $clock
  set report [sta::redirect_string_end]
  set sections 0
  set maximum 0.0
  set widest 0.0
  foreach {all low high skew} [regexp -all -inline {([0-9.]+)\s+([0-9.]+) latency\s*\n\s*([0-9.]+) skew} $report] {
    set maximum [expr {max($maximum, $high)}]
    set widest [expr {max($widest, $skew)}]
    incr sections
  }
  return [list $sections $maximum $widest]
}

# With the SDC's 5% OCV derate, the report's spread runs from the early-derated shortest latency
# to the late-derated longest one, so it adds a tenth of the insertion delay to the skew. That
# figure is printed for information. Skew and insertion are judged at the slow corner without
# the derate, as the latency spread between sinks; setup and hold apply the derate themselves.
foreach clock {clk reg_clk} {
  lassign [latency_figures $clock] sections maximum widest
  if {$sections == 0} {
    puts "FAIL  $clock: no latency figures in the report with the derate"
    incr failures
    continue
  }
  puts [format "info  %s with the 5%% OCV derate: late insertion %.2f ns, early-to-late spread %.2f ns" \
    $clock $maximum $widest]
}
foreach kind {-cell_delay -net_delay} {
  set_timing_derate -early 1.0 $kind
  set_timing_derate -late 1.0 $kind
}
foreach clock {clk reg_clk} {
  lassign [latency_figures $clock] sections maximum widest
  if {$sections == 0} {
    puts "FAIL  $clock: no latency figures in the report"
    incr failures
    continue
  }
  set verdict [expr {$maximum <= $max_insertion && $widest <= $max_skew ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "%s  %s: insertion %.2f ns (at most %.2f), skew %.2f ns (at most %.2f)" \
    $verdict $clock $maximum $max_insertion $widest $max_skew]
}

# Sum the hold buffers that timing repair added
set hold_area 0.0
set cell_area 0.0
set hold_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set area [expr {[$master getWidth] * double([$master getHeight]) / 1e6}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}
set hold_pct [expr {100.0 * $hold_area / $cell_area}]
set verdict [expr {$hold_pct < $max_hold_pct ? "PASS" : "FAIL"}]
if {$verdict eq "FAIL"} {
  incr failures
}
puts [format "%s  hold buffers: %d cells, %.0f um2, %.2f%% of %.0f um2 of cells (under %.1f%%)" \
  $verdict $hold_count $hold_area $hold_pct $cell_area $max_hold_pct]

puts "[expr {3 - $failures}] passed, $failures failed"
if {$failures > 0} {
  exit 1
}
