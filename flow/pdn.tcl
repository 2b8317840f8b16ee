# Power grid of im2c

read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set halo  $::env(MACRO_HALO)

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# Connect every supply pin, the SRAM array supply included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_sram} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*u_sram} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*u_sram} -pin_pattern {^VSS!$}
global_connect

# Stop on any supply pin left open
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply pin [plain_name $inst]/[[$iterm getMTerm] getName]"
      incr open_pins
    }
  }
}
if {$open_pins > 0} {
  error "$open_pins supply pins are not connected"
}

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails, ring, TopMetal1 across the short axis, wide TopMetal2 along the long axis
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 5.0 -spacings 2.0 -core_offsets 4.5
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
# The VDD and VSS straps on TopMetal1 stand half a pitch apart. Each strap's Metal1 to TopMetal1
# via stacks take horizontal Metal3 and Metal5 tracks at its own net's rails. With the straps 3 um
# apart, both nets' stacks fell into one 7.2 um global-route cell, whose horizontal capacity fell
# to 18 to 20 tracks: run 40's global route left its 14 congested cells (overflow 1 each) in two
# such columns, at x = 600 and 1650 um between rows A and B. A trial full global route of run 40's
# repaired database with the straps 32 um apart ended with no overflow, against 5 with them 3 um
# apart (runs/41_strap_spacing.rst).
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -spacing 32.0 -pitch 70.0 -offset 20.0 \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -spacing 5.0 -pitch 90.0 -offset 30.0 \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grid: the supply pins run upright on Metal4, so Metal5 straps cross every macro row
# Its halo is 1 um short of the placement halo. pdngen drops every core-grid via
# that touches a macro grid's halo, and the TopVia1 landing (1.26 um tall) of the
# first rail above row C reaches 0.18 um into it, which left that VDD rail
# without a Metal1 to TopMetal1 stack over the whole width of every row C macro.
set grid_halo [expr {$halo - 1.0}]
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary -voltage_domains CORE \
  -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 10.0 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Keep Metal5 straps out of the reference bus band above row C; via landings may stay
set row_c_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match RM_IHPSG13_2P_* [[$inst getMaster] getName]]} {
    set row_c_top [expr {max($row_c_top, [[$inst getBBox] yMax])}]
  }
}
set band_y0 [expr {$row_c_top + round($halo * $dbu)}]
set band_y1 [expr {$band_y0 + round($::env(RESERVED_M5_UM) * $dbu)}]
puts [format "Reserved Metal5 band for the reference buses: y %.2f to %.2f um" \
  [expr {$band_y0 / double($dbu)}] [expr {$band_y1 / double($dbu)}]]
set metal5 [$tech findLayer Metal5]
set intruders 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $metal5 || [$sbox getWireShapeType] ne "STRIPE"} {
        continue
      }
      if {[$sbox yMin] < $band_y1 && [$sbox yMax] > $band_y0} {
        incr intruders
      }
    }
  }
}
if {$intruders > 0} {
  error "$intruders Metal5 straps enter the reserved band"
}

# Supply taps on the TopMetal2 strap of each rail nearest the centre line
set die [$block getDieArea]
set width [$die dx]
set centre [expr {([$die yMin] + [$die yMax]) / 2}]
set topmetal2 [$tech findLayer TopMetal2]
set tap_length [expr {round(10.0 * $dbu)}]
set tap_report [open $::env(REPORT_DIR)/supply_taps.rpt w]
foreach net {VDD VSS} {
  set net_obj [$block findNet $net]
  set best ""
  foreach swire [$net_obj getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $topmetal2 || [$sbox getWireShapeType] ne "STRIPE"} {
        continue
      }
      set distance [expr {abs(([$sbox yMin] + [$sbox yMax]) / 2 - $centre)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance [$sbox yMin] [$sbox yMax] [$sbox xMin] [$sbox xMax]]
      }
    }
  }
  if {$best eq ""} {
    error "no TopMetal2 strap on $net"
  }
  lassign $best distance strap_y0 strap_y1 strap_x0 strap_x1
  set bterm [odb::dbBTerm_create $net_obj $net]
  $bterm setSigType [$net_obj getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial
  set taps {}
  for {set i 0} {$i < $::env(SUPPLY_TAPS)} {incr i} {
    set x [expr {[$die xMin] + (2 * $i + 1) * $width / (2 * $::env(SUPPLY_TAPS))}]
    if {$x - $tap_length / 2 < $strap_x0 || $x + $tap_length / 2 > $strap_x1} {
      error "tap $i of $net at x [expr {$x / double($dbu)}] is off its strap"
    }
    set bpin [odb::dbBPin_create $bterm]
    $bpin setPlacementStatus FIRM
    odb::dbBox_create $bpin $topmetal2 [expr {$x - $tap_length / 2}] $strap_y0 \
      [expr {$x + $tap_length / 2}] $strap_y1
    lappend taps [format "%.1f" [expr {$x / double($dbu)}]]
  }
  set line [format "%s taps on TopMetal2 at y %.2f um, x %s um" $net \
    [expr {($strap_y0 + $strap_y1) / 2.0 / $dbu}] [join $taps ", "]]
  puts $line
  puts $tap_report $line
}
close $tap_report

# Check both nets from the taps down to every cell and macro
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(REPORT_DIR)/grid_$net.rpt
}

write_db $::env(OUTPUT_DB)
