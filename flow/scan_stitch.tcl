# Scan chain stitching

read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_chains 7
set chain_count [expr {$core_chains + 1}]

# Check the test ports
proc port_term {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name is missing"
  }
  return $bterm
}
set scan_en [[port_term scan_en] getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  [port_term scan_en] connect $scan_en
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  port_term "scan_in\[$chain\]"
  port_term "scan_out\[$chain\]"
}

# Find the clock root and edge of a flop by walking back through buffers, inverters and gates
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inverted 0
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [list [[lindex $bterms 0] getName] $inverted]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    switch -glob $master {
      sg13g2_inv_*   { set inverted [expr {!$inverted}]; set pin A }
      sg13g2_buf_*   { set pin A }
      sg13g2_*lgcp_* { set pin CLK }
      default        { error "clock of [$inst getName] passes $master [$driver getName]" }
    }
    set net [[$driver findITerm $pin] getNet]
  }
  error "clock of [$inst getName] has no root"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc microns {value} {
  return [format %.1f [expr {$value / double($::dbu)}]]
}

# Collect the scan flops by clock and edge
set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin {SCD SCE} {
    if {[[$inst findITerm $pin] getNet] ne "NULL"} {
      error "[$inst getName]/$pin is already connected: the chains are stitched"
    }
  }
  lassign [clock_root $inst] root inverted
  dict set flops [$inst getName] [list $inst $root $inverted]
}
puts "scan flops: [dict size $flops]"

# Pair each synchronizer's first stage with the stage it feeds, so that the first stage
# shifts straight into its own second stage and never ends a chain.
set paired {}
dict for {name info} $flops {
  if {![regexp {^(.*)\.stage1(_reg|\\\[\d+\\\]_reg)$} $name -> prefix suffix]} {
    continue
  }
  set partner "$prefix.stage2$suffix"
  if {![dict exists $flops $partner]} {
    error "synchronizer stage $name has no second stage $partner"
  }
  set first [lindex $info 0]
  set second [lindex [dict get $flops $partner] 0]
  if {[[$first findITerm Q] getNet] ne [[$second findITerm D] getNet]} {
    error "$name does not feed $partner"
  }
  if {[lrange $info 1 2] ne [lrange [dict get $flops $partner] 1 2]} {
    error "$name and $partner are on different clocks"
  }
  dict set paired $name $partner
}
puts "synchronizer pairs kept together: [dict size $paired]"

# Group the flops into units placed at the first flop, on clk or reg_clk
set core_units {}
set register_units {}
set partners [dict values $paired]
dict for {name info} $flops {
  if {$name in $partners} {
    continue
  }
  lassign $info inst root inverted
  set members [list $inst]
  if {[dict exists $paired $name]} {
    lappend members [lindex [dict get $flops [dict get $paired $name]] 0]
  }
  lassign [centre $inst] x y
  set unit [list $x $y $inverted $members]
  switch $root {
    clk     { lappend core_units $unit }
    reg_clk { lappend register_units $unit }
    default { error "$name is clocked from port $root" }
  }
}
foreach unit $register_units {
  if {[lindex $unit 2]} {
    error "falling-edge flop on reg_clk: [[lindex $unit 3 0] getName]"
  }
}

proc unit_size {units} {
  set size 0
  foreach unit $units {
    incr size [llength [lindex $unit 3]]
  }
  return $size
}

# Order units along a snake of horizontal bands. The band height follows the spacing of
# the units, since a boustrophedon tour through scattered points is shortest with bands
# about sqrt(3) spacings high.
proc snake {units upward} {
  if {[llength $units] == 0} {
    return {}
  }
  set xs [lmap unit $units {lindex $unit 0}]
  set ys [lmap unit $units {lindex $unit 1}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set width [expr {max([tcl::mathfunc::max {*}$xs] - $x0, $::dbu)}]
  set height [expr {max([tcl::mathfunc::max {*}$ys] - $y0, $::dbu)}]
  set band [expr {max(sqrt(3.0 * $width * $height / [llength $units]), 4.0 * $::dbu)}]
  set bands {}
  foreach unit $units {
    dict lappend bands [expr {int(([lindex $unit 1] - $y0) / $band)}] $unit
  }
  set order [lsort -integer [dict keys $bands]]
  if {!$upward} {
    set order [lreverse $order]
  }
  set ordered {}
  set eastward 1
  foreach index $order {
    set row [lsort -integer -index 0 [dict get $bands $index]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    lappend ordered {*}$row
    set eastward [expr {!$eastward}]
  }
  return $ordered
}

# Split the clk units into strips of equal flop count: those below rows A and B west to east,
# then those of the T band east to west, so that the one chain that holds both crosses at the
# east end, beside the rows, where the passages take its hop. Rows A and B leave no vertical
# track between the T band and the bands below, and a hop across them elsewhere gets a
# passage buffer at placement.
set t_band_y0 ""
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    if {$t_band_y0 eq "" || [$box yMin] < $t_band_y0} {
      set t_band_y0 [$box yMin]
    }
  }
}
if {$t_band_y0 eq ""} {
  error "no transmit region in the floorplan"
}
set upper_units {}
set lower_units {}
foreach unit [lsort -integer -index 0 $core_units] {
  if {[lindex $unit 1] >= $t_band_y0} {
    lappend upper_units $unit
  } else {
    lappend lower_units $unit
  }
}
puts "core chains: $core_chains over [unit_size $lower_units] flops below rows A and B and\
  [unit_size $upper_units] in the T band"

proc split_strips {units count} {
  set total [unit_size $units]
  set strips {}
  set strip {}
  set taken 0
  set chain 0
  foreach unit $units {
    lappend strip $unit
    incr taken [llength [lindex $unit 3]]
    if {$chain < $count - 1 && $taken >= round(($chain + 1) * $total / double($count))} {
      lappend strips $strip
      set strip {}
      incr chain
    }
  }
  lappend strips $strip
  return $strips
}
set regions [split_strips [concat $lower_units [lreverse $upper_units]] $core_chains]

# Order each core strip with the falling-edge flops first, downward, then the rest upward.
# A falling-edge flop shifts half a period before the rising-edge flop behind it, so that
# hop is safe, and no rising-to-falling hop is left inside a chain.
set chains {}
foreach region $regions {
  set falling {}
  set rising {}
  foreach unit $region {
    if {[lindex $unit 2]} {
      lappend falling $unit
    } else {
      lappend rising $unit
    }
  }
  lappend chains [concat [snake $falling 0] [snake $rising 1]]
}
lappend chains [snake $register_units 1]

# End each chain on a flop whose output drives no port, so that every net keeps at most one
# port. The flop moved to the end is never a falling-edge one, which would follow a rising edge.
proc drives_port {inst} {
  set net [[$inst findITerm Q] getNet]
  return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
}
set final_chains {}
foreach units $chains {
  set last [expr {[llength $units] - 1}]
  set index $last
  while {$index >= 0 && ([drives_port [lindex $units $index 3 end]] || \
      ([lindex $units $index 2] && $index < $last))} {
    incr index -1
  }
  if {$index < 0} {
    error "no flop can end a chain"
  }
  if {$index != $last} {
    set tail [lindex $units $index]
    set units [lreplace $units $index $index]
    lappend units $tail
  }
  lappend final_chains [lmap unit $units {lindex $unit 3}]
}

# Stitch each chain from scan_in through SCD and Q to scan_out
set report {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set insts [concat {*}[lindex $final_chains $chain]]
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  set net [$in_term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_term connect $net
  }
  lassign [centre [lindex $insts 0]] last_x last_y
  set in_box [$in_term getBBox]
  set length [expr {abs([$in_box xMin] - $last_x) + abs([$in_box yMin] - $last_y)}]
  set clock [lindex [dict get $flops [[lindex $insts 0] getName]] 1]
  set falling 0
  set edge_seen falling
  foreach inst $insts {
    lassign [dict get $flops [$inst getName]] - root inverted
    if {$root ne $clock} {
      error "chain $chain crosses from $clock to $root at [$inst getName]"
    }
    if {$inverted && $edge_seen eq "rising"} {
      error "chain $chain hops from a rising to a falling edge at [$inst getName]"
    }
    if {$inverted} {
      incr falling
    } else {
      set edge_seen rising
    }
    [$inst findITerm SCD] connect $net
    [$inst findITerm SCE] connect $scan_en
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_q_[$inst getName]"]
      [$inst findITerm Q] connect $net
    }
    lassign [centre $inst] x y
    set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
    set last_x $x
    set last_y $y
  }

  # Replace the constant on scan_out by the tail's output
  set old_net [$out_term getNet]
  if {$old_net ne "NULL"} {
    foreach iterm [$old_net getITerms] {
      set tie [$iterm getInst]
      if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
        error "scan_out\[$chain\] is driven by [$tie getName], not by a tie cell"
      }
      odb::dbInst_destroy $tie
    }
    $out_term disconnect
    odb::dbNet_destroy $old_net
  }
  $out_term connect $net
  set out_box [$out_term getBBox]
  set length [expr {$length + abs([$out_box xMin] - $last_x) + abs([$out_box yMin] - $last_y)}]

  lappend report [list $chain $clock [llength $insts] $falling [microns $length] \
    [plain_name [lindex $insts 0]] [plain_name [lindex $insts end]]]
}

# Print the chain table
set lines [list [format "%-5s %-7s %6s %7s %9s  %s" chain clock length falling wire_um "head / tail"]]
foreach row $report {
  lassign $row chain clock count falling length head tail
  lappend lines [format "%-5s %-7s %6d %7d %9s  %s" $chain $clock $count $falling $length $head]
  lappend lines [format "%-5s %-7s %6s %7s %9s  %s" "" "" "" "" "" $tail]
}
set stitched [tcl::mathop::+ {*}[lmap row $report {lindex $row 2}]]
lappend lines "flops in chains: $stitched of [dict size $flops]"
puts [join $lines "\n"]
if {$stitched != [dict size $flops]} {
  error "[expr {[dict size $flops] - $stitched}] scan flops are left out of the chains"
}
if {[info exists ::env(REPORT_DIR)]} {
  file mkdir $::env(REPORT_DIR)
  set file [open $::env(REPORT_DIR)/scan_chains.rpt w]
  puts $file [join $lines "\n"]
  close $file
}

write_db $::env(OUTPUT_DB)
