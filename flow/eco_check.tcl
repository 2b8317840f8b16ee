# ECO before-and-after check

if {$argc != 1} {
  puts stderr "usage: tclsh flow/eco_check.tcl FIGURES"
  exit 2
}

# Figures in table order: slacks in ns, counts and notes. A slack that is met before (at least
# zero) must stay met, and one that misses must not fall by more than a picosecond (the noise
# between two extractions); the sign-off judges every slack against zero. A count must not rise,
# and notes are not judged.
set rows {
  setup_wns_slow slack "setup WNS, slow (ns)"
  setup_tns_slow slack "setup TNS, slow (ns)"
  hold_wns_slow  slack "hold WNS, slow (ns)"
  hold_tns_slow  slack "hold TNS, slow (ns)"
  setup_wns_fast slack "setup WNS, fast (ns)"
  setup_tns_fast slack "setup TNS, fast (ns)"
  hold_wns_fast  slack "hold WNS, fast (ns)"
  hold_tns_fast  slack "hold TNS, fast (ns)"
  slew           count "slew violations"
  cap            count "capacitance violations"
  fanout         count "fanout violations"
  route          count "router violations"
  antenna        count "antenna violations"
  opens          count "open nets (partial parasitics)"
  cells          note  "cells added or changed"
  nets           note  "nets routed again"
  seconds        note  "run time (s)"
}

# Read one figure a line: name, before, after
set figures [dict create]
set stream [open [lindex $argv 0]]
set number 0
foreach line [split [read $stream] \n] {
  incr number
  if {[string trim $line] eq "" || [string match #* $line]} {
    continue
  }
  if {[llength $line] != 3 || ![string is double [lindex $line 1]] || ![string is double [lindex $line 2]]} {
    puts "ECO CHECK FAILED: line $number is not a figure: $line"
    exit 1
  }
  dict set figures [lindex $line 0] [lrange $line 1 2]
}
close $stream

# Judge each figure and print the table
set rule "[string repeat = 30]  [string repeat = 12]  [string repeat = 12]  [string repeat = 6]"
puts $rule
puts [format "%-30s  %-12s  %-12s  %s" figure before after check]
puts $rule
set worse {}
foreach {name kind label} $rows {
  if {![dict exists $figures $name]} {
    puts [format "%-30s  %-12s  %-12s  %s" $label missing missing FAIL]
    lappend worse $name
    continue
  }
  lassign [dict get $figures $name] before after
  set verdict pass
  set lost_slack [expr {$kind eq "slack" && ($before >= 0 ? $after < 0 : $after < $before - 0.001)}]
  if {$lost_slack || ($kind eq "count" && $after > $before)} {
    set verdict FAIL
    lappend worse $name
  }
  if {$kind eq "note"} {
    set before ""
    set verdict ""
  }
  if {$kind eq "slack"} {
    set before [format %.3f $before]
    set after [format %.3f $after]
  }
  puts [format "%-30s  %-12s  %-12s  %s" $label $before $after $verdict]
}
puts $rule

if {[llength $worse] > 0} {
  puts "ECO CHECK FAILED: worse after the ECO: $worse"
  exit 1
}
puts "ECO CHECK PASSED"
