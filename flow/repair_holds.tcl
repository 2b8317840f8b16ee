# Holds around timing repair

# After placement, passage buffers stand at both ends of each passage. A passage buffer at the
# top of its passage counts as the transmit region beside it, so that the buffers that repair
# puts in front of it join that region (join_groups in flow/regions.tcl). Left outside, they could
# not stand in the T band, and legalization moved them below rows A and B, from where their nets
# crossed the rows over the macros (27 nets after the tree in run 29). Sourced after
# flow/regions.tcl, this file wraps its group_of.
if {[info procs group_of_region] eq ""} {
  rename group_of group_of_region
}
proc group_of {inst} {
  if {[string match passage_* [$inst getName]]} {
    set block [$inst getBlock]
    set channel [lindex [[$block findRegion channel_region] getBoundaries] 0]
    lassign [$inst getLocation] x y
    if {2 * $y > [$channel yMin] + [$channel yMax]} {
      set tx1_x0 [[lindex [[$block findRegion tx1_region] getBoundaries] 0] xMin]
      return [expr {$x < $tx1_x0 ? "tx0" : "tx1"}]
    }
    return outside
  }
  return [group_of_region $inst]
}

# Free the passage buffers and the middle channel's fixed cells for repair, and note each fixed
# cell's size. No signal net stays out of repair's reach: the channel's reference registers drove
# up to 775 fF with a 7.1 ns slew, and their scan inputs missed hold, while their nets were held
# (run 26). With the cells free as well, the resizer has no do-not-touch load to buffer in front
# of (RSZ-3006, RSZ-3009). It may size a fixed cell, and a larger one runs past the end of the
# channel's rows (DPL-0033), so restore_fixed_sizes puts each size back before legalization.
proc release_for_repair {block} {
  set buffers {}
  set fixed {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[$inst getPlacementStatus] eq "FIRM"} {
      lappend fixed [list $inst [[$inst getMaster] getName] [$inst isDoNotTouch]]
      $inst setDoNotTouch 0
      continue
    }
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend buffers $inst
    }
  }
  set held 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      incr held
    }
  }
  puts "Passage buffers freed for repair: [llength $buffers], fixed cells freed: [llength $fixed],\
    signal nets freed: $held"
  return [list $buffers $fixed]
}

# Give each fixed cell that repair sized its own size back, and say how many
proc restore_fixed_sizes {held} {
  set restored 0
  foreach entry [lindex $held 1] {
    lassign $entry inst master
    if {[[$inst getMaster] getName] ne $master} {
      replace_cell [get_cells [$inst getName]] $master
      incr restored
    }
  }
  puts "Fixed cells given their size back after repair: $restored"
  return $restored
}

# Repair slew, capacitance and fanout around the fixed cells. When the first repair has sized a
# fixed cell and restore_fixed_sizes has put its size back, the cell's net is left as the repair
# found it: the scan enable tap of g_tx[1] in the middle channel reached its clock gates with a
# 6.2 ns slew (run 28). A second repair then holds the fixed cells, so that it buffers their nets.
# A repair that stops part way is reported and the flow goes on with what it did.
# The test mode is free during both repairs. Under its case analysis repair_design leaves its
# net alone, and that net reached the clock gates' SCE and the reset stages' select pins with
# 2.9 ns of slew after the tree (run 29) and 6.2 ns routed (run 28).
proc repair_design_around_fixed {held args} {
  unset_case_analysis [get_ports test_mode]
  set failed [catch {repair_design_around_fixed_cells $held {*}$args} message]
  set_case_analysis 0 [get_ports test_mode]
  if {$failed} {
    error $message
  }
}

proc repair_design_around_fixed_cells {held args} {
  if {[catch {repair_design {*}$args} message]} {
    puts "REPAIR STOPPED: repair_design ended early: $message"
  }
  if {[restore_fixed_sizes $held] == 0} {
    return
  }
  foreach entry [lindex $held 1] {
    [lindex $entry 0] setDoNotTouch 1
  }
  puts "Slew and capacitance violations with the fixed cells at their sizes:\
    [sta::max_slew_violation_count] and [sta::max_capacitance_violation_count]"
  if {[catch {repair_design {*}$args} message]} {
    puts "REPAIR STOPPED: repair_design around the fixed cells ended early: $message"
  }
  foreach entry [lindex $held 1] {
    [lindex $entry 0] setDoNotTouch 0
  }
  puts "Slew and capacitance violations after the repair around the fixed cells:\
    [sta::max_slew_violation_count] and [sta::max_capacitance_violation_count]"
}

# Hold the passage buffers and the fixed cells again, each at its size
proc restore_after_repair {held} {
  restore_fixed_sizes $held
  lassign $held buffers fixed
  foreach inst $buffers {
    $inst setDoNotTouch 1
  }
  foreach entry $fixed {
    lassign $entry inst master touch
    $inst setDoNotTouch $touch
  }
}

# Ports that meet logic with no buffer between: an input whose net reaches a cell that is no
# buffer, or an output whose net has a driver that is no buffer or loads other than the port.
# Delay cells count as buffers.
proc is_buffer_master {name} {
  return [regexp {^sg13g2_(buf_[0-9]+|dlygate\w*)$} $name]
}

proc unbuffered_ports {block} {
  set found {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set iterms [$net getITerms]
    set buffered [expr {[llength $iterms] > 0}]
    if {[$bterm getIoType] eq "OUTPUT"} {
      set buffered [expr {[llength $iterms] == 1 && [llength [$net getBTerms]] == 1}]
    }
    foreach iterm $iterms {
      if {![is_buffer_master [[[$iterm getInst] getMaster] getName]]} {
        set buffered 0
      }
    }
    if {!$buffered} {
      lappend found $bterm
    }
  }
  return $found
}

# Put a buffer at every port that meets logic, at the port's pin, clock ports included only when
# their net reaches a cell that is no buffer. The buffer takes all of an input's loads, or the
# driver and all other loads of an output. Cells are made in odb, as the clock tree's are, so that
# ports under case analysis (test_mode, scan_en) get one too, which buffer_ports skips.
proc buffer_ports_at_pins {block master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set core [$block getCoreArea]
  set count 0
  foreach bterm [unbuffered_ports $block] {
    set net [$bterm getNet]
    set name [string map {\\ "" [ _ ] _ . _} [$bterm getName]]
    set box [$bterm getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], ([$box yMin] + [$box yMax]) / 2))}]
    set buffer [odb::dbInst_create $block $master portbuf_$name]
    set inner [odb::dbNet_create $block portbuf_$name]
    $inner setSigType [$net getSigType]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    if {[$bterm getIoType] eq "OUTPUT"} {
      [$buffer findITerm A] connect $inner
      [$buffer findITerm X] connect $net
    } else {
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $inner
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr count
  }
  puts "Ports given a buffer at their pin: $count"
  return $count
}

# Count the ports and the ones still without a buffer
proc report_port_buffers {block tag} {
  set ports 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      incr ports
    }
  }
  set open [unbuffered_ports $block]
  puts "Ports $tag: $ports, without a buffer: [llength $open]\
    [lrange [lmap bterm $open {$bterm getName}] 0 9]"
}

# Serial chains of buffers that setup repair's rebuffering builds: buffers named rebuffer*, each
# the only load of the one before it and within reach_um of it. Run 38 kept one chain of 47
# sg13g2_buf_1 within 40 um between g_rx[0].u_rx.u_history's write-address incrementer and
# wr_addr[2]_reg, which then missed setup by 0.176 ns at sign-off. In a chain of three or more,
# the first buffer (which isolates the driver) and the last (which drives the load) stay and
# those between, which only add delay, are removed. Returns the number removed; the chains and
# the longest are written to the log.
proc remove_buffer_chains {block reach_um} {
  set dbu [$block getDbUnitsPerMicron]
  set next [dict create]
  set fed [dict create]
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]] ||
        ![regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL" || [llength [$input getBTerms]] > 0} {
      continue
    }
    set loads 0
    set driver ""
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$driver eq "" || $loads != 1 || ![string match rebuffer* [$driver getName]] ||
        ![regexp {^sg13g2_buf_[0-9]+$} [[$driver getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] ax ay
    lassign [$driver getLocation] bx by
    if {(abs($ax - $bx) + abs($ay - $by)) / double($dbu) <= $reach_um} {
      dict set next [$driver getName] [$inst getName]
      dict set fed [$inst getName] 1
    }
  }
  set removed {}
  set chains 0
  set longest 0
  dict for {head first} $next {
    if {[dict exists $fed $head]} {
      continue
    }
    set chain [list $head]
    set name $head
    while {[dict exists $next $name]} {
      set name [dict get $next $name]
      lappend chain $name
    }
    set longest [expr {max($longest, [llength $chain])}]
    if {[llength $chain] >= 3} {
      incr chains
      lappend removed {*}[lrange $chain 1 end-1]
    }
  }
  if {[llength $removed] > 0} {
    remove_buffers {*}$removed
  }
  puts "Buffer chains of setup repair: $chains chains of three or more, longest $longest,\
    [llength $removed] buffers removed"
  return [llength $removed]
}
