# Static IR drop at a scaled power-virus power

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set out $::env(IR_OUT)

proc fail {text} {
  puts "IR STEP FAILED: $text"
  exit 1
}

# Read the typical corner in the power step, the sign-off's power corner
if {$::env(IR_STEP) eq "power"} {
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
  }
}
read_db $::env(IR_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Refuse a database without placement
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  fail "$unplaced instances of $::env(IR_DB) are not placed"
}

if {$::env(IR_STEP) eq "power"} {
  read_sdc constraints/func.sdc

  # Read the extracted wires, or estimate them from the placement
  if {$::env(IR_SPEF) ne ""} {
    read_spef $::env(IR_SPEF)
    puts "WIRES extracted, $::env(IR_SPEF)"
  } else {
    set_wire_rc -signal -layer Metal3
    set_wire_rc -clock -layer Metal4
    estimate_parasitics -placement
    puts "WIRES estimated from the placement"
  }

  # Annotate the power-virus window
  read_vcd -scope $::env(IR_SCOPE) $::env(IR_VCD)
  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  puts $annotation

  # Refuse a VCD of another netlist
  # Scan inputs, tie outputs and cells the flow added keep propagated
  # activity, about a tenth of the pins of a placed database.
  if {![regexp {vcd\s+(\d+)} $annotation all simulated] || ![regexp {unannotated\s+(\d+)} $annotation all left]} {
    fail "no activity annotation report"
  }
  if {$simulated < $left} {
    fail "the VCD annotates $simulated pins and leaves $left"
  }

  # Write the power of every instance in W
  set scene [sta::cmd_scene]
  set listing [open $out/instance_power.txt w]
  set total 0.0
  set count 0
  foreach cell [get_cells *] {
    set power [lindex [sta::instance_power $cell $scene] 3]
    if {$power == 0.0} {
      continue
    }
    puts $listing "[[sta::sta_to_db_inst $cell] getName] [get_property $cell ref_name] $power"
    set total [expr {$total + $power}]
    incr count
  }
  close $listing
  puts [format "POWER %d instances %.3f mW" $count [expr {$total * 1e3}]]
  exit
}

# Grid step
# analyze_power_grid adds a power set for an instance to the timer's own power
# of any cell with a Liberty model, so this step reads no Liberty and each
# instance draws exactly the power set below.
set scale $::env(IR_SCALE)
set nominal $::env(IR_NOMINAL)
set taps $::env(IR_TAPS)
set tech [ord::get_db_tech]
set topmetal2 [$tech findLayer TopMetal2]

# Connect the supply pins of cells added after the grid
# Buffers from placement repair and the clock tree keep open supply pins until
# finishing runs global_connect, so the same rules are applied here in memory.
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
puts "OPEN $open_pins supply pins before global_connect"
global_connect

# Place the taps on the TopMetal2 strap of each rail nearest the centre line
set die [$block getDieArea]
set width [$die dx]
set centre [expr {([$die yMin] + [$die yMax]) / 2.0}]
puts [format "DIE %.3f %.3f" [expr {$width / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
set sources [open $out/sources.toml w]
foreach net {VDD VSS} {
  set best ""
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $topmetal2 || [$sbox getWireShapeType] ne "STRIPE"} {
        continue
      }
      set distance [expr {abs(([$sbox yMin] + [$sbox yMax]) / 2.0 - $centre)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  if {$best eq ""} {
    fail "no TopMetal2 strap on $net"
  }
  lassign $best distance strap_x0 strap_y0 strap_x1 strap_y1
  set y [expr {($strap_y0 + $strap_y1) / 2.0 / $dbu}]
  set size [expr {($strap_y1 - $strap_y0) / double($dbu)}]
  set vsrc [open $out/sources_$net.loc w]
  set points {}
  set spots {}
  for {set i 0} {$i < $taps} {incr i} {
    set x [expr {([$die xMin] + (2 * $i + 1) * $width / (2.0 * $taps)) / $dbu}]
    if {$x * $dbu < $strap_x0 || $x * $dbu > $strap_x1} {
      fail "tap $i of $net at x $x um is off its strap"
    }
    puts $vsrc [format "%.3f, %.3f, %.3f, %.2f" $x $y $size [expr {$net eq "VDD" ? $nominal : 0.0}]]
    lappend points [format {["TopMetal2", %.2f, %.2f]} $x $y]
    lappend spots [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  }
  close $vsrc
  set line "sources.$net = \[[join $points {, }]\]"
  puts "TAPS $line"
  puts $sources $line

  # Compare with the supply pins that the grid script placed
  set on_pins 0
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] ne $topmetal2} {
          continue
        }
        foreach spot $spots {
          lassign $spot x y
          if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            incr on_pins
          }
        }
      }
    }
  }
  puts "PINS $net: $on_pins of $taps taps lie on the database's supply pins"
}
close $sources

# Scale every instance to its power-virus power
# The timer weighs the state-dependent energy of each SRAM pin by the product
# of pin duties, which misses part of every access. Each SRAM takes instead
# the power counted toggle by toggle from the same VCD, scaled alike.
set counted {}
set listing [open $::env(IR_MACRO_POWER)]
foreach line [split [read $listing] "\n"] {
  if {[regexp {^(\S+)\s+([0-9.]+) mW$} $line all name milliwatts]} {
    dict set counted $name [expr {$milliwatts * 1e-3}]
  }
}
close $listing
set total 0.0
set timer_macros 0.0
set counted_macros 0.0
# The instance power comes from the power step's folder, which the grid step may share
set power_dir [expr {[info exists ::env(IR_POWER_DIR)] ? $::env(IR_POWER_DIR) : $out}]
set listing [open $power_dir/instance_power.txt]
foreach line [split [read $listing] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign [split $line " "] name master power
  if {[lsearch -exact $macros $master] >= 0} {
    set plain [string map {\\ ""} $name]
    if {![dict exists $counted $plain]} {
      fail "no counted power for SRAM $plain"
    }
    set timer_macros [expr {$timer_macros + $power}]
    set power [dict get $counted $plain]
    set counted_macros [expr {$counted_macros + $power}]
  }
  set power [expr {$scale * $power}]
  set_pdnsim_inst_power -inst $name -power $power
  set total [expr {$total + $power}]
}
close $listing
puts [format "SCALED %.3f mW at %.2f times, SRAMs %.3f mW counted against %.3f mW timed" \
  [expr {$total * 1e3}] $scale [expr {$counted_macros * 1e3}] [expr {$timer_macros * 1e3}]]

# Solve each rail from its taps
set_pdnsim_net_voltage -net VDD -voltage $nominal
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $out/sources_$net.loc -voltage_file $out/voltage_$net.csv \
    -error_file $out/grid_$net.rpt
}
