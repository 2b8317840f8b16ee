# Clock tree balance on the global routes

proc tree_input {inst} {
  if {[string match *slgcp* [[$inst getMaster] getName]]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

proc tree_output {inst} {
  if {[string match *slgcp* [[$inst getMaster] getName]]} {
    return [$inst findITerm GCLK]
  }
  return [$inst findITerm X]
}

proc rise_latency {iterm} {
  set latency [clock_latency [sta_pin $iterm] clk slow]
  return [expr {$latency eq "" ? "" : [lindex $latency 1]}]
}

# Latencies of the sinks on a net, through the wrappers' clock inverters
proc net_sink_latencies {net} {
  set values {}
  foreach iterm [input_iterms $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|slgcp)_} $master] || [string match clkload* [$inst getName]]} {
      continue
    }
    set pins [list $iterm]
    if {[regexp {^sg13g2_inv_} $master]} {
      set pins [input_iterms [[$inst findITerm Y] getNet]]
    }
    foreach pin $pins {
      set value [rise_latency $pin]
      if {$value ne ""} {
        lappend values $value
      }
    }
  }
  return $values
}

# Read the clk tree as nodes (buffers and clock gates) with their children, their group (the
# transmit tap, clock gate or port that they hang below) and the latency span of their sinks
proc read_clock_tree {} {
  set tree [dict create]
  set pending {}
  foreach iterm [input_iterms [$::block findNet clk]] {
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|slgcp)_} [[$inst getMaster] getName]]} {
      lappend pending [list $inst "" port]
    }
  }
  set order {}
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] inst parent group
    set pending [lrange $pending 1 end]
    set name [$inst getName]
    set net [[tree_output $inst] getNet]
    set below $group
    if {[string match tap_* $name] || [string match *slgcp* [[$inst getMaster] getName]]} {
      set below $name
    }
    set children {}
    set branch 1
    foreach iterm [input_iterms $net] {
      set load [$iterm getInst]
      if {[string match clkload* [$load getName]]} {
        continue
      }
      if {[regexp {^sg13g2_(buf|slgcp)_} [[$load getMaster] getName]]} {
        lappend children [$load getName]
        lappend pending [list $load $name $below]
      } else {
        set branch 0
      }
    }
    dict set tree $name [dict create inst $inst parent $parent group $group below $below \
      children $children branch $branch sinks [net_sink_latencies $net]]
    lappend order $name
  }

  # Sum up the spans from the leaves
  foreach name [lreverse $order] {
    set values [dict get $tree $name sinks]
    set low [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : 1e9}]
    set high [expr {[llength $values] ? [tcl::mathfunc::max {*}$values] : -1e9}]
    foreach child [dict get $tree $name children] {
      set low [expr {min($low, [dict get $tree $child low])}]
      set high [expr {max($high, [dict get $tree $child high])}]
    }
    dict set tree $name low $low
    dict set tree $name high $high
  }
  return $tree
}

proc tree_span {tree} {
  set low 1e9
  set high -1e9
  dict for {name node} $tree {
    if {[dict get $node parent] eq ""} {
      set low [expr {min($low, [dict get $node low])}]
      set high [expr {max($high, [dict get $node high])}]
    }
  }
  return [list $low $high]
}

proc subtree_names {tree name} {
  set names [list $name]
  foreach child [dict get $tree $name children] {
    lappend names {*}[subtree_names $tree $child]
  }
  return $names
}

# The topmost nodes whose sinks reach past one side of the window and that have room to move
# all of them back into it. A node without that room hands the search to its children.
proc outlying_nodes {tree name low_limit high_limit side} {
  set node [dict get $tree $name]
  if {[dict get $node high] < 0} {
    return {}
  }
  if {$side eq "late"} {
    set outside [expr {[dict get $node high] > $high_limit}]
    set room [expr {[dict get $node low] - $low_limit >= [dict get $node high] - $high_limit}]
  } else {
    set outside [expr {[dict get $node low] < $low_limit}]
    set room [expr {$high_limit - [dict get $node high] >= 0.7 * $::env(BALANCE_FEED_NS)}]
  }
  if {!$outside} {
    return {}
  }
  if {$room && [dict get $node parent] ne ""} {
    return [list $name]
  }
  set found {}
  foreach child [dict get $node children] {
    lappend found {*}[outlying_nodes $tree $child $low_limit $high_limit $side]
  }
  return $found
}

# Lower and upper edge of macro rows A and B, which a clock net crosses only at a tap
proc rows_band {} {
  set channel [lindex [[$::block findRegion channel_region] getBoundaries] 0]
  set low ""
  set high ""
  foreach inst [$::block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box yMin] >= [$channel yMin] && [$box yMax] <= [$channel yMax]} {
      if {$low eq "" || [$box yMin] < $low} { set low [$box yMin] }
      if {$high eq "" || [$box yMax] > $high} { set high [$box yMax] }
    }
  }
  return [list $low $high]
}

proc side_of_rows {location} {
  lassign $::rows_band low high
  set y [lindex $location 1]
  return [expr {$y >= $high ? "above" : ($y < $low ? "below" : "within")}]
}

# Hang each late node on a branch net of its group that brings its sinks toward the target.
# A wire is counted as BALANCE_WIRE_NS_PER_MM, and no net takes more than the fanout limit.
proc hang_late_nodes {tree nodes target low_limit high_limit} {
  set lines {}
  set taken {}
  while {[llength $nodes] > 0} {
    set name [lindex $nodes 0]
    set nodes [lrange $nodes 1 end]
    set node [dict get $tree $name]
    set pin [tree_input [dict get $node inst]]
    set location [center_of $pin]
    set now [rise_latency $pin]
    set wanted [expr {([dict get $node low] + [dict get $node high]) / 2.0 - $target}]
    set least [expr {[dict get $node high] - $high_limit}]
    set most [expr {[dict get $node low] - $low_limit}]
    set own [subtree_names $tree $name]
    set best ""
    set near 0
    dict for {other entry} $tree {
      if {![dict get $entry branch] || [dict get $entry below] ne [dict get $node group] || \
          [lsearch -exact $own $other] >= 0 || $other eq [dict get $node parent]} {
        continue
      }
      set master [[[dict get $entry inst] getMaster] getName]
      if {![regexp {^sg13g2_buf_(8|16)$} $master]} {
        continue
      }
      set output [tree_output [dict get $entry inst]]
      set loads [llength [input_iterms [$output getNet]]]
      if {[dict exists $taken $other]} {
        incr loads [dict get $taken $other]
      }
      if {$loads >= $::max_fanout} {
        continue
      }
      if {[lsort [list [side_of_rows [center_of $output]] [side_of_rows $location]]] eq {above below}} {
        continue
      }
      set length [distance [center_of $output] $location]
      if {$length > $::env(BALANCE_REACH_UM)} {
        continue
      }
      incr near
      set arrival [expr {[rise_latency $output] + $::env(BALANCE_WIRE_NS_PER_MM) * $length / 1000.0}]
      set gain [expr {$now - $arrival}]
      if {$gain < $least || $gain > $most} {
        continue
      }
      set score [expr {abs($gain - $wanted) + 0.0002 * $length}]
      if {$best eq "" || $score < [lindex $best 0]} {
        set best [list $score $other $output $gain $length]
      }
    }
    if {$best eq ""} {
      lappend lines [format "late   %-36s sinks %.3f to %.3f ns, input %.3f ns: none of %d branch nets in reach fits" \
        [string map {\\ ""} $name] [dict get $node low] [dict get $node high] $now $near]
      foreach child [dict get $node children] {
        if {[dict get $tree $child high] > $high_limit} {
          lappend nodes $child
        }
      }
      continue
    }
    lassign $best score other output gain length
    dict incr taken $other
    lappend ::balance_undo [list hang $pin [$pin getNet]]
    $pin disconnect
    $pin connect [$output getNet]
    lappend lines [format "late   %-36s sinks %.3f to %.3f ns, input %.3f ns, hung on %s, %.3f ns earlier, %.0f um" \
      [string map {\\ ""} $name] [dict get $node low] [dict get $node high] $now \
      [string map {\\ ""} $other] $gain $length]
  }
  foreach line $lines {
    puts $line
  }
  return $lines
}

# Put buffers in front of each early node, as many as its shortfall needs at
# BALANCE_FEED_NS each, without taking its latest sink past the window
set ::balance_feeds 0
proc feed_early_nodes {tree nodes low_limit high_limit} {
  set master [[ord::get_db] findMaster $::env(BALANCE_FEED_BUFFER)]
  set lines {}
  foreach name $nodes {
    set node [dict get $tree $name]
    set need [expr {$low_limit - [dict get $node low]}]
    set room [expr {$high_limit - [dict get $node high]}]
    set count [expr {int(round(min($need, $room) / $::env(BALANCE_FEED_NS)))}]
    if {$count < 1} {
      continue
    }
    set pin [tree_input [dict get $node inst]]
    lassign [center_of $pin] x y
    for {set index 0} {$index < $count} {incr index} {
      set buffer [odb::dbInst_create $::block $master clkbuf_balance_$::balance_feeds]
      set net [odb::dbNet_create $::block clknet_balance_$::balance_feeds]
      $net setSigType CLOCK
      set source [$pin getNet]
      $pin disconnect
      [$buffer findITerm A] connect $source
      [$buffer findITerm X] connect $net
      $pin connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend ::balance_undo [list feed $pin $buffer]
      incr ::balance_feeds
    }
    lappend lines [format "early  %-36s sinks %.3f to %.3f ns, %d feed buffers" \
      [string map {\\ ""} $name] [dict get $node low] [dict get $node high] $count]
  }
  foreach line $lines {
    puts $line
  }
  return $lines
}

# Take back the changes of a pass, latest first
proc undo_balance {} {
  foreach action [lreverse $::balance_undo] {
    lassign $action kind pin item
    if {$kind eq "hang"} {
      $pin disconnect
      $pin connect $item
    } else {
      set source [[$item findITerm A] getNet]
      set net [$pin getNet]
      $pin disconnect
      $pin connect $source
      odb::dbInst_destroy $item
      odb::dbNet_destroy $net
    }
  }
  set ::balance_undo {}
}

# Balance in passes, each judged on the global routes of the one before. The changes go in
# between the start of an incremental global route and the command given, which ends it.
proc balance_clock_tree {reroute} {
  set report [open $::env(REPORT_DIR)/clock_balance.rpt w]
  set ::rows_band [rows_band]
  for {set pass 0} {$pass <= $::env(BALANCE_PASSES)} {incr pass} {
    sta::worst_slack_cmd max
    set tree [read_clock_tree]
    set spans {}
    dict for {name node} $tree {
      if {[llength [dict get $node sinks]] > 0} {
        lappend spans {*}[dict get $node sinks]
      }
    }
    set spans [lsort -real $spans]
    set target [lindex $spans [expr {[llength $spans] / 2}]]
    lassign [tree_span $tree] low high
    set line [format "pass %d: %d sinks from %.3f to %.3f ns (spread %.3f ns), median %.3f ns" \
      $pass [llength $spans] $low $high [expr {$high - $low}] $target]
    puts $line
    puts $report $line

    # Take a pass back that did not narrow the spread, and stop
    if {$pass > 0 && $high - $low > $spread - 0.005} {
      global_route -start_incremental
      undo_balance
      {*}$reroute
      set line [format "pass %d taken back, spread %.3f ns against %.3f ns before it" $pass \
        [expr {$high - $low}] $spread]
      puts $line
      puts $report $line
      break
    }
    set spread [expr {$high - $low}]
    set ::balance_undo {}
    if {$pass == $::env(BALANCE_PASSES)} {
      break
    }
    set half [expr {$::env(BALANCE_WINDOW_NS) / 2.0}]
    set low_limit [expr {$target + $::env(BALANCE_OFFSET_NS) - $half}]
    set high_limit [expr {$target + $::env(BALANCE_OFFSET_NS) + $half}]
    set late {}
    set early {}
    dict for {name node} $tree {
      if {[dict get $node parent] eq ""} {
        lappend late {*}[outlying_nodes $tree $name $low_limit $high_limit late]
        lappend early {*}[outlying_nodes $tree $name $low_limit $high_limit early]
      }
    }
    if {[llength $late] == 0 && [llength $early] == 0} {
      break
    }
    global_route -start_incremental
    set lines [hang_late_nodes $tree $late $target $low_limit $high_limit]
    lappend lines {*}[feed_early_nodes $tree $early $low_limit $high_limit]
    puts $report [join $lines "\n"]
    {*}$reroute
  }
  close $report
}
