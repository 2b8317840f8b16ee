# Clock tree of im2c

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
read_sdc $::env(SDC_FILE)

# Leave the scan enable free, so that its net is buffered and the shift
# paths get hold repair; sign-off holds it by case analysis in every mode.
# Its setup is judged in shift mode at 40 ns, not at the core period here.
unset_case_analysis [get_ports scan_en]
set_input_delay 0.0 -clock clk [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set max_fanout 8

source [file join [file dirname [info script]] wire_rc.tcl]

# Scale the clock wires' resistance for the tree's estimates. On run 30 the extracted clock nets
# carried 1.4 ohm/um on the trunk and 2.6 ohm/um on the branches, vias included, against the
# 0.52 ohm/um of Metal4, while their capacitance came within 10% of the estimate. The west end's
# sinks, at the far end of the longest trunk, came 0.3 to 0.4 ns later than estimated.
set_wire_rc -clock -resistance [expr {5.15e-04 * $::env(CTS_CLOCK_RES_SCALE)}] \
  -capacitance [expr {9.18e-05 * $::env(WIRE_CAP_SCALE)}]
set_routing_layers -signal $::env(MIN_ROUTE_LAYER)-$::env(MAX_SIGNAL_LAYER) \
  -clock $::env(MIN_ROUTE_LAYER)-$::env(MAX_SIGNAL_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

source [file join [file dirname [info script]] clock_tree.tcl]

# Check the clock gates
set gate_limit 512
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  lappend gates $inst
  set sinks [llength [input_iterms [[$inst findITerm GCLK] getNet]]]
  puts [format "Clock gate %-45s %4d sinks" [plain_name $inst] $sinks]
  if {$sinks > $gate_limit} {
    error "[plain_name $inst] drives $sinks sinks, more than $gate_limit"
  }
}

# Clone the SRAM input clock inverters next to their registers. Each wrapper inverts the
# clock for up to 148 falling-edge registers, and the tree builder would leave that net
# unbuffered, so one inverter per register sits on the leaf clusters like a flop.
repair_clock_inverters

# Take the SRAM clock pins off the tree. The builder gives macros a tree of their own,
# clustered four at a time across the whole die, which clocked them up to 0.7 ns after
# the flops. They are joined to the register tree once it is built.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match *CLK [[$iterm getMTerm] getName]]} {
      continue
    }
    if {[$net getName] ne "clk"} {
      error "[plain_name $inst]/[[$iterm getMTerm] getName] is clocked by [$net getName], not clk"
    }
    lappend sram_pins $iterm
    $iterm disconnect
  }
}
puts "SRAM clock pins taken off the tree: [llength $sram_pins]"

# Feed the T band's sinks from a tap in the middle channel for each transmit path, so that
# the tree crosses rows A and B only there. The builder then needs every net to build on:
# the roots, the taps and the gated clocks.
source [file join [file dirname [info script]] regions.tcl]
join_groups $block
set tree_nets [list clk reg_clk]
set taps [tap_net $block [$block findNet clk] $::env(CTS_ROOT_BUFFER)]
foreach tap $taps {
  lappend tree_nets [[[$tap findITerm X] getNet] getName]
}
foreach gate $gates {
  lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
}
detailed_placement -max_displacement {2000 800}

# Build the tree
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -repair_clock_nets -apply_ndr none \
  -clk_nets [join $tree_nets " "]

# Split every clock net that drives more than the fanout limit. The builder leaves short
# levels of a small tree unbuffered, so the reg_clk root drove 16 leaf buffers. The cells
# are made in odb, because insert_buffer crashed while naming them here.
set split_master [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) end]]
set splits 0
foreach net [clock_nets {clk reg_clk} {^sg13g2_(buf|inv|slgcp)_}] {
  set loads [input_iterms $net]
  if {[llength $loads] <= $max_fanout} {
    continue
  }
  set sorted [lsort -integer -index 1 [lmap iterm $loads {list $iterm {*}[center_of $iterm]}]]
  set groups [expr {int(ceil([llength $sorted] / double($max_fanout)))}]
  set size [expr {int(ceil([llength $sorted] / double($groups)))}]
  puts "Splitting clock net [$net getName]: [llength $loads] loads into $groups groups"
  for {set start 0} {$start < [llength $sorted]} {incr start $size} {
    set group [lrange $sorted $start [expr {$start + $size - 1}]]
    set buffer [odb::dbInst_create $block $split_master clkbuf_split_$splits]
    set branch [odb::dbNet_create $block clknet_split_$splits]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    foreach item $group {
      [lindex $item 0] disconnect
      [lindex $item 0] connect $branch
    }
    $buffer setLocation [mean [lmap item $group {lindex $item 1}]] [mean [lmap item $group {lindex $item 2}]]
    $buffer setPlacementStatus PLACED
    incr splits
  }
}

# Give every register that hangs on a branch net of the tree, beside buffers of the next level,
# a leaf buffer of its own at the register. In run 29 g_tx[0].u_tx.u_hb.pair[5]_reg sat on a
# level-3 net of the transmit path's gated clock, 700 um from its sg13g2_buf_16 driver, and its
# clock pin read 179 ps of slew at the typical corner, against 150. The new buffers are leaves,
# so the sizing below gives them the size that their one load needs.
set lone_master [[ord::get_db] findMaster [lindex $::env(CTS_LEAF_BUFFERS) 0]]
set lone 0
foreach net [clock_nets {clk reg_clk} {^sg13g2_(buf|inv|slgcp)_}] {
  set loads [input_iterms $net]
  set branch 0
  foreach iterm $loads {
    set load [$iterm getInst]
    if {[regexp {^sg13g2_(buf|slgcp)_} [[$load getMaster] getName]] && ![string match clkload* [$load getName]]} {
      set branch 1
      break
    }
  }
  if {!$branch} {
    continue
  }
  foreach iterm $loads {
    if {![regexp {^sg13g2_s?df} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set buffer [odb::dbInst_create $block $lone_master clkbuf_lone_$lone]
    set leaf [odb::dbNet_create $block clknet_lone_$lone]
    $leaf setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $leaf
    $iterm connect $leaf
    $buffer setLocation {*}[center_of $iterm]
    $buffer setPlacementStatus PLACED
    incr lone
  }
}
puts "Registers on branch nets of the tree given a leaf buffer: $lone"

# Time the tree as built
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

# Size each leaf buffer of the tree to its load. The builder gives every buffer the largest
# size, and in run 26 its 1,634 sg13g2_buf_16 cells took 45 mW of the 154 mW power-virus power,
# although a leaf drives at most 8 sinks within 50 um. A leaf is a buffer whose loads are sinks
# alone (registers, the SRAM clock inverters, SRAM pins), with no buffer or clock gate below it.
# It takes the smallest size in CTS_LEAF_BUFFERS whose slew at every load stays within
# CTS_LEAF_SLEW at the slow corner, so that the trunk keeps its strong buffers and the leaves
# keep sharp edges. The steps below balance the tree with the leaves at their sizes.
proc load_slew {inst} {
  set worst 0.0
  foreach iterm [input_iterms [[$inst findITerm X] getNet]] {
    set worst [expr {max($worst, [get_property [sta_pin $iterm] slew_max])}]
  }
  return $worst
}

proc clock_buffer_counts {tag} {
  set counts {}
  foreach net [clock_nets {clk reg_clk} {^sg13g2_(buf|inv|slgcp)_}] {
    set driver [driver_of $net]
    if {$driver ne "" && [regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
      dict incr counts [[[$driver getInst] getMaster] getName]
    }
  }
  set all 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_buf_16"} {
      incr all
    }
  }
  set line "Clock tree buffers $tag: [lsort -stride 2 $counts]; sg13g2_buf_16 in the design: $all"
  puts $line
  return $line
}

proc size_clock_leaves {insts} {
  set sizes {}
  foreach inst $insts {
    set chosen ""
    foreach master $::env(CTS_LEAF_BUFFERS) {
      if {[[$inst getMaster] getName] ne $master} {
        replace_cell [get_cells [$inst getName]] $master
      }
      set chosen $master
      if {[load_slew $inst] <= $::env(CTS_LEAF_SLEW)} {
        break
      }
    }
    dict incr sizes $chosen
  }
  puts "Leaf buffers sized to their loads: [llength $insts], [lsort -stride 2 $sizes]"
}

set sizing_lines [list [clock_buffer_counts "as built"]]
size_clock_leaves [leaf_buffers]
retime_tree
lappend sizing_lines [clock_buffer_counts "with the leaves sized"]

# Find the ungated clk tree, the buffers from the port that lead to flops, and its leaves
proc register_tree {net} {
  set below {}
  set sinks 0
  foreach iterm [input_iterms $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(s?df|inv_)} $master]} {
      set sinks 1
    } elseif {[regexp {^sg13g2_buf_} $master] && [[$inst findITerm X] getNet] ne "NULL"} {
      set nets [register_tree [[$inst findITerm X] getNet]]
      if {[llength $nets] > 0} {
        lappend below {*}$nets
        set sinks 1
      }
    }
  }
  return [expr {$sinks ? [linsert $below 0 $net] : {}}]
}

set register_tree [register_tree [$block findNet clk]]
set leaves {}
foreach net $register_tree {
  foreach iterm [input_iterms $net] {
    if {[regexp {^sg13g2_s?df} [[[$iterm getInst] getMaster] getName]]} {
      dict set leaves [$net getName] $net
    }
  }
}

# Mean late latency of the flops that a clock net reaches through buffers
proc flop_latency {net} {
  set latencies {}
  foreach branch [clock_nets [list [$net getName]] {^sg13g2_buf_}] {
    foreach iterm [input_iterms $branch] {
      if {[regexp {^sg13g2_s?df} [[[$iterm getInst] getMaster] getName]]} {
        lappend latencies [lindex [clock_latency [sta_pin $iterm] clk slow] 1]
      }
    }
  }
  return [mean $latencies]
}

# Mean latency of the ungated flops outside the taps' branches
proc reference_latency {taps} {
  set skipped {}
  foreach tap $taps {
    lappend skipped {*}[clock_nets [list [[[$tap findITerm X] getNet] getName]] {^sg13g2_buf_}]
  }
  set latencies {}
  foreach net [register_tree [$::block findNet clk]] {
    if {[lsearch -exact $skipped $net] >= 0} {
      continue
    }
    foreach iterm [input_iterms $net] {
      if {[regexp {^sg13g2_s?df} [[[$iterm getInst] getMaster] getName]]} {
        lappend latencies [lindex [clock_latency [sta_pin $iterm] clk slow] 1]
      }
    }
  }
  return [mean $latencies]
}

proc retime {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# Hang each root, a tap or a clock gate given as its input pin and output net, on the point of
# the ungated tree that brings the root's flops to the reference latency. A root stays where it
# is when that is best, and no root goes below another of the same pass. The wire to the root
# is counted as 0.05 ns per mm, as the feeds of 530 to 770 um to the taps and gates showed.
proc hang_roots {roots reference pass {max_length ""}} {
  set points {}
  foreach net [register_tree [$::block findNet clk]] {
    set driver [driver_of $net]
    if {$driver eq "" || [llength [input_iterms $net]] >= $::max_fanout} {
      continue
    }
    lappend points [list $net [center_of $driver] [lindex [clock_latency [sta_pin $driver] clk slow] 1]]
  }
  set below_roots {}
  foreach root $roots {
    lappend below_roots {*}[clock_nets [list [[lindex $root 1] getName]] {^sg13g2_buf_}]
  }
  # A tap's branch serves its transmit region alone, and a feed net serves its tap
  set branch_of {}
  foreach tap $::taps {
    regexp {^tap_(tx\d)_} [$tap getName] -> tap_group
    foreach net [clock_nets [list [[[$tap findITerm X] getNet] getName]] {^sg13g2_buf_}] {
      dict set branch_of $net $tap_group
    }
  }
  set moves {}
  set lines {}
  foreach root $roots {
    lassign $root pin output
    set root_group [group_of [$pin getInst]]
    set below [flop_latency $output]
    set now [lindex [clock_latency [sta_pin $pin] clk slow] 1]
    set target [expr {$now + $reference - $below}]
    set current [$pin getNet]
    set candidates $points
    if {[lsearch -exact -index 0 $points $current] < 0} {
      set driver [driver_of $current]
      lappend candidates [list $current [center_of $driver] [lindex [clock_latency [sta_pin $driver] clk slow] 1]]
    }
    set best ""
    foreach limit [list $max_length ""] {
      foreach point $candidates {
        lassign $point net location latency
        if {[lsearch -exact $below_roots $net] >= 0 || [string match clknet_feed_* [$net getName]] || \
            ([dict exists $branch_of $net] && [dict get $branch_of $net] ne $root_group)} {
          continue
        }
        set length [distance $location [center_of $pin]]
        set arrival [expr {$latency + 0.00005 * $length}]
        if {$limit ne ""} {
          # Within the limit, feed buffers make up a root that comes early, and nothing mends
          # one that comes late, so the point closest below the target wins
          if {$length > $limit} {
            continue
          }
          set score [expr {$arrival > $target + 0.03 ? 10 * ($arrival - $target) : $target - $arrival}]
          set score [expr {$score + 0.0002 * $length}]
        } else {
          # Weigh 1 mm of wire like 0.2 ns of latency
          set score [expr {abs($arrival - $target) + 0.0002 * $length}]
        }
        if {$best eq "" || $score < [lindex $best 0]} {
          set best [list $score $net $arrival $length]
        }
      }
      if {$best ne ""} {
        break
      }
    }
    lassign $best score net arrival length
    lappend moves [list $pin $net]
    set points [lsearch -all -inline -not -index 0 $points $net]
    lappend lines [format "%-6s %-40s flops %.3f ns, root at %.3f ns, wanted %.3f ns, moved to %s at %.3f ns, %.0f um" \
      $pass [plain_name [$pin getInst]] $below $now $target [$net getName] $arrival $length]
  }
  foreach move $moves {
    lassign $move pin net
    if {[$pin getNet] ne $net} {
      $pin disconnect
      $pin connect $net
    }
  }
  foreach line $lines {
    puts $line
  }
  return $lines
}

# Bring the flops below each root up to the reference with buffers in front of the root, placed
# beside it. A tap hung on a point within TAP_FEED_UM comes early, since the trunk at the latency it
# wants runs far from the middle channel.
set feeds 0
proc feed_roots {roots reference master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set lines {}
  for {set pass 0} {$pass < 12} {incr pass} {
    set added 0
    foreach root $roots {
      lassign $root pin output
      set below [flop_latency $output]
      if {$below >= $reference - 0.06} {
        continue
      }
      set inst [$pin getInst]
      set buffer [odb::dbInst_create $::block $master clkbuf_feed_$::feeds]
      set net [odb::dbNet_create $::block clknet_feed_$::feeds]
      $net setSigType CLOCK
      set source [$pin getNet]
      $pin disconnect
      [$buffer findITerm A] connect $source
      [$buffer findITerm X] connect $net
      $pin connect $net
      lassign [center_of $pin] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend lines [format "feed   %-40s flops %.3f ns, reference %.3f ns, clkbuf_feed_%d added" \
        [plain_name $inst] $below $reference $::feeds]
      incr ::feeds
      incr added
    }
    if {$added == 0} {
      break
    }
    retime
  }
  foreach root $roots {
    lassign $root pin output
    lappend lines [format "feed   %-40s flops %.3f ns after its feed buffers" [plain_name [$pin getInst]] \
      [flop_latency $output]]
  }
  foreach line $lines {
    puts $line
  }
  return $lines
}

# Move the taps and then each clock gate onto the register tree. The builder hangs both on the
# macro tree, which leaves the clock port at once, so their flops shared no path with the rest
# for pessimism removal, and it balances a tap's input without the tree below the tap.
set tap_roots [lmap tap $taps {list [$tap findITerm A] [[$tap findITerm X] getNet]}]
set gate_roots [lmap gate $gates {list [$gate findITerm CLK] [[$gate findITerm GCLK] getNet]}]
set reference [reference_latency $taps]
puts [format "Ungated clk tree: %d nets, %d leaves, flops outside the taps at %.3f ns on average" \
  [llength $register_tree] [dict size $leaves] $reference]
set move_lines [hang_roots $tap_roots $reference built $::env(TAP_FEED_UM)]
retime
lappend move_lines {*}[hang_roots $gate_roots $reference built]
retime

# Remove the macro tree that the gates left. A net is dead when nothing but the builder's
# dummy loads hangs on it.
set removed 0
set found 1
while {$found} {
  set found 0
  foreach net [clock_nets clk {^sg13g2_buf_}] {
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^(clkbuf|delaybuf)_} [[$driver getInst] getName]] || \
        [string match clkbuf_s* [[$driver getInst] getName]]} {
      continue
    }
    set loads [input_iterms $net]
    if {[llength [lsearch -all -inline -not -regexp [lmap iterm $loads {[$iterm getInst] getName}] {^clkload}]] > 0} {
      continue
    }
    foreach iterm $loads {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
    incr removed
    set found 1
  }
}
puts "Dead clock nets removed: $removed"

# Give each SRAM a buffer of its own beside its clock pins, driven from the parent of the
# nearest leaf, so that it sits at the same depth as the flops around it
set sram_groups {}
foreach iterm $sram_pins {
  dict lappend sram_groups [[$iterm getInst] getName] $iterm
}
set report [open $::env(REPORT_DIR)/cts_sram_pins.rpt w]
set count 0
dict for {name pins} $sram_groups {
  set pins_at [list [mean [lmap iterm $pins {lindex [center_of $iterm] 0}]] \
    [mean [lmap iterm $pins {lindex [center_of $iterm] 1}]]]
  set ranked {}
  dict for {leaf_name net} $leaves {
    set output [driver_of $net]
    lappend ranked [list [distance [center_of $output] $pins_at] $output]
  }
  set chosen ""
  foreach candidate [lsort -real -index 0 $ranked] {
    set parent [[[[lindex $candidate 1] getInst] findITerm A] getNet]
    if {[llength [input_iterms $parent]] < $max_fanout} {
      set chosen $candidate
      break
    }
  }
  if {$chosen eq ""} {
    error "no clk leaf parent has room for $name"
  }
  lassign $chosen length output
  set leaf_buffer [$output getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_sram_$count]
  set branch [odb::dbNet_create $block clknet_sram_$count]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm X] connect $branch
  foreach iterm $pins {
    $iterm connect $branch
  }
  $buffer setLocation {*}[lmap value $pins_at {expr {int($value)}}]
  $buffer setPlacementStatus PLACED
  set line [format "%-40s %d pins on clkbuf_sram_%d (%s), beside leaf %s at %.1f um, from %s" \
    [string map {\\ ""} $name] [llength $pins] $count [[$leaf_buffer getMaster] getName] \
    [plain_name $leaf_buffer] $length [plain_name $parent]]
  puts $line
  puts $report $line
  incr count
}
close $report
set sram_buffers {}
for {set index 0} {$index < $count} {incr index} {
  lappend sram_buffers [$block findInst clkbuf_sram_$index]
}
retime_tree
size_clock_leaves $sram_buffers

# Legalize, with the tree's new cells in the regions that they serve
join_groups $block
detailed_placement -max_displacement {2000 800}

# Hang the roots again on the legalized tree. Legalization moves the tree's buffers out of the
# macro rows, which changes the delay below each root by up to 0.15 ns.
retime
set reference [reference_latency $taps]
lappend move_lines {*}[hang_roots $tap_roots $reference placed $::env(TAP_FEED_UM)]
retime
lappend move_lines {*}[feed_roots $tap_roots $reference sg13g2_buf_4]
retime
lappend move_lines {*}[hang_roots $gate_roots $reference placed]
retime
set report [open $::env(REPORT_DIR)/cts_moves.rpt w]
puts $report [join $move_lines "\n"]
close $report

# Buffer the flops of every clock net that clocks them more than 0.1 ns ahead of the reference.
# The builder hangs some clusters one level above the leaves, so they came 0.15 ns early.
set pads 0
foreach net [clock_nets {clk} {^sg13g2_(buf|slgcp)_}] {
  set flops {}
  foreach iterm [input_iterms $net] {
    if {[regexp {^sg13g2_s?df} [[[$iterm getInst] getMaster] getName]]} {
      lappend flops $iterm
    }
  }
  if {[llength $flops] == 0} {
    continue
  }
  set latency [mean [lmap iterm $flops {lindex [clock_latency [sta_pin $iterm] clk slow] 1}]]
  if {$latency >= $reference - 0.1} {
    continue
  }
  set buffer [odb::dbInst_create $block $split_master clkbuf_pad_$pads]
  set branch [odb::dbNet_create $block clknet_pad_$pads]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  foreach iterm $flops {
    $iterm disconnect
    $iterm connect $branch
  }
  $buffer setLocation [expr {int([mean [lmap iterm $flops {lindex [center_of $iterm] 0}]])}] \
    [expr {int([mean [lmap iterm $flops {lindex [center_of $iterm] 1}]])}]
  $buffer setPlacementStatus PLACED
  puts [format "Clock net %s: %d flops at %.3f ns buffered on clkbuf_pad_%d" [$net getName] [llength $flops] $latency $pads]
  incr pads
}
puts "Early clock nets buffered: $pads"
set pad_buffers {}
for {set index 0} {$index < $pads} {incr index} {
  lappend pad_buffers [$block findInst clkbuf_pad_$index]
}
retime_tree
size_clock_leaves $pad_buffers
lappend sizing_lines [clock_buffer_counts "with the SRAM, pad and feed buffers"]
join_groups $block
detailed_placement -max_displacement {2000 800}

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

file delete -force $::env(REPORT_DIR)/cts_tree.rpt
report_tree "Tree built"
report_corner_timing "after the tree"

# Put a buffer at every port that meets logic, at its pin (the sign-off's electrical check found
# 201 ports without one in run 26). Legalization below places them.
source [file join [file dirname [info script]] repair_holds.tcl]
report_port_buffers $block "before the port buffers"
buffer_ports_at_pins $block $::env(PORT_BUFFER)
join_groups $block

# Mark the cells fixed in the middle channel. Repair frees them and gives them their size back
# afterwards (flow/repair_holds.tcl), since a larger one runs past the end of the channel's rows,
# which legalization cannot mend (DPL-0033 in run 26).
set held 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setDoNotTouch 1
    incr held
  }
}
puts "Fixed cells in the middle channel: $held"

# Strengthen the reset trees before repair: the core synchronizer's and each unit's reset
# stage's. Placement buffered the core reset's 5,400 loads with single-strength buffers up to
# 14 deep, which missed recovery at the far transmit region by 0.1 ns, and timing repair left
# those paths alone. The unit stages' trees were left the same way: ten sg13g2_buf_1 in a row
# missed recovery by 1.29 ns from g_rx[0]'s stage (run 27), and u_reg's stage missed it by
# 0.408 ns at u_reg.txreq_valid_reg (run 28).
set reset_buffer sg13g2_buf_4
set queue {}
foreach inst [$block getInsts] {
  if {[string match {u_core_rst.*} [$inst getName]] || [string match {*u_reset_stage.*} [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
  }
}
set upsized 0
while {[llength $queue] > 0} {
  set next {}
  foreach net $queue {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || ![regexp {^sg13g2_buf_[0-9]+$} $master]} {
        continue
      }
      if {$master in {sg13g2_buf_1 sg13g2_buf_2} && ![$inst isDoNotTouch]} {
        replace_cell [get_cells [$inst getName]] $reset_buffer
        incr upsized
      }
      lappend next [[$inst findITerm X] getNet]
    }
  }
  set queue $next
}
puts "Reset trees: $upsized buffers raised to sg13g2_buf_4"
detailed_placement -max_displacement {2000 800}
estimate_parasitics -placement

# Repair setup, then hold with a small margin, at both corners. The setup passes are
# bounded, because the misses left are logic depth that sizing does not recover, and an
# unbounded run held the same worst slack from pass 218 to pass 990.
set held [release_for_repair $block]
puts "Slew and capacitance violations before repair: [sta::max_slew_violation_count] and\
  [sta::max_capacitance_violation_count]"
# Keep a margin of slew and capacitance for the routed wires: the channel's reference registers
# are fed over 1.3 mm from the transmit regions, and one such net had 2.48 ns of slew here, under
# the 2.507 ns limit, and 7.1 ns routed in run 26
repair_design_around_fixed $held -slew_margin $::env(REPAIR_MARGIN) -cap_margin $::env(REPAIR_MARGIN)
repair_timing -setup -max_passes $::env(SETUP_PASSES) -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
restore_after_repair $held

join_groups $block
route_through_passages $block sg13g2_buf_2
detailed_placement -max_displacement {2000 800}
check_placement -verbose
report_direct_crossings $block "after the tree"

# Give the trunk a double width and spacing rule: the nets between buffers whose pins span
# at least TRUNK_SPAN. It goes on after repair, which can stop on a tree that already has
# one (ODB-0445).
create_ndr -name clock_trunk \
  -width {Metal2 0.4 Metal3 0.4 Metal4 0.4 Metal5 0.4} \
  -spacing {Metal2 0.42 Metal3 0.42 Metal4 0.42 Metal5 0.42}
set trunk_span [expr {$::env(TRUNK_SPAN) * $dbu}]
set trunk_nets 0
foreach net [clock_nets {clk reg_clk} {^sg13g2_(buf|inv|slgcp)_}] {
  set loads [input_iterms $net]
  set masters [lmap iterm $loads {[[$iterm getInst] getMaster] getName}]
  if {[llength $loads] == 0 || [llength [lsearch -all -inline -not -regexp $masters {^sg13g2_buf_}]] > 0} {
    continue
  }
  set points [lmap iterm [$net getITerms] {center_of $iterm}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span >= $trunk_span} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
puts "Trunk nets with the double rule: $trunk_nets"

# Report the tree and the timing
estimate_parasitics -placement
report_tree "Tree repaired"
report_clock_latency -clocks {clk reg_clk} -scenes slow > $::env(REPORT_DIR)/cts_latency.rpt
report_corner_timing "after repair"
report_design_area
puts "Slew, capacitance and fanout violations: [sta::max_slew_violation_count],\
  [sta::max_capacitance_violation_count], [sta::max_fanout_violation_count]"
report_checks -scenes slow -path_delay max -group_path_count 5 -format full_clock_expanded \
  > $::env(REPORT_DIR)/cts_setup.rpt
report_checks -scenes fast -path_delay min -group_path_count 5 -format full_clock_expanded \
  > $::env(REPORT_DIR)/cts_hold.rpt
puts "Hold buffers: [rsz::hold_buffer_count]"
report_port_buffers $block "after repair"
foreach line $sizing_lines {
  puts $line
}
clock_buffer_counts "after repair"

write_db $::env(OUTPUT_DB)
