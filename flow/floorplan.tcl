# Floorplan of im2c

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(MACROS) {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(INPUT_DB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

set utilization [expr {$::env(UTILIZATION) / 100.0}]
set density_cap [expr {$::env(MAX_LOCAL_DENSITY) / 100.0}]
set aspect      $::env(ASPECT)
set halo        $::env(MACRO_HALO)
set channel     $::env(MIDDLE_CHANNEL)
set passage     $::env(WEST_PASSAGE)

set site_width 0.48
set row_height 3.78
set x_pitch    0.48
set y_pitch    0.42

proc snap_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

proc snap_down {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# Sort standard cells into floorplan groups
set group_patterns {
  tx0   {^(g_tx\[0\]\.u_tx|u_txreg)\.}
  tx1   {^g_tx\[1\]\.u_tx\.}
  rxc   {^g_rx\[\d\]\.u_rx\.u_cancel\.}
  rx0   {^g_rx\[0\]\.u_rx\.}
  rx1   {^g_rx\[1\]\.u_rx\.}
  rx2   {^g_rx\[2\]\.u_rx\.}
  rx3   {^g_rx\[3\]\.u_rx\.}
  corr  {^u_corr\.}
  reg   {^u_reg\.}
  bist  {^u_bist\.}
}
foreach {group pattern} $group_patterns {
  dict set group_area $group 0.0
}
dict set group_area top 0.0
set std_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  set std_area [expr {$std_area + $area}]
  set name [plain_name $inst]
  set found top
  foreach {group pattern} $group_patterns {
    if {[regexp $pattern $name]} {
      set found $group
      break
    }
  }
  dict set group_area $found [expr {[dict get $group_area $found] + $area}]
}
puts "Cell area after scan replacement"
dict for {group area} $group_area {
  puts [format "  %-5s %10.0f um2" $group $area]
}
puts [format "  std   %10.0f um2, macros %10.0f um2" $std_area $macro_area]

# Size the outline at the starting utilization
set margin_x [snap_up $::env(CORE_MARGIN) $x_pitch]
set margin_y [snap_up $::env(CORE_MARGIN) $row_height]
# The outline was fixed at RTL freeze (DIE_OUTLINE, width and height in um); without it the
# outline follows from the netlist at the starting utilization.
if {[info exists ::env(DIE_OUTLINE)] && [llength $::env(DIE_OUTLINE)] == 2} {
  lassign $::env(DIE_OUTLINE) die_width die_height
  set rows [expr {round(($die_height - 2 * $margin_y) / $row_height)}]
  set core_height [expr {$rows * $row_height}]
  if {abs($core_height + 2 * $margin_y - $die_height) > 0.005} {
    error "DIE_OUTLINE height $die_height is not a whole number of rows plus the margins"
  }
  puts [format "Outline fixed at RTL freeze: %.2f x %.2f um" $die_width $die_height]
} else {
  set core_target [expr {($std_area + $macro_area) / $utilization}]
  set b [expr {$aspect * 2 * $margin_y - 2 * $margin_x}]
  set exact_height [expr {(-$b + sqrt($b * $b + 4 * $aspect * $core_target)) / (2 * $aspect)}]
  set rows [expr {round($exact_height / $row_height)}]
  set core_height [expr {$rows * $row_height}]
  set die_height [expr {$core_height + 2 * $margin_y}]
  set die_width [expr {round($aspect * $die_height * 100) / 100.0}]
}
set core_width [snap_down [expr {$die_width - 2 * $margin_x}] $site_width]
set x0 $margin_x
set y0 $margin_y
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
set start_utilization [expr {($std_area + $macro_area) / ($core_width * $core_height)}]
puts [format "Outline: die %.2f x %.2f um (%.3f:1), core %.2f x %.2f um, %d rows" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height $rows]
puts [format "  (std %.0f + macros %.0f) / core %.0f = %.1f%% (target %.1f%%)" \
  $std_area $macro_area [expr {$core_width * $core_height}] [expr {100 * $start_utilization}] \
  [expr {100 * $utilization}]]

odb::dbDoubleProperty_create $block start_utilization_pct [expr {100 * $start_utilization}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $x0 $y0 $x1 $y1] -site CoreSite

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $x_pitch -y_offset 0 -y_pitch $y_pitch
}
make_tracks TopMetal1
make_tracks TopMetal2

# Find the macros by master and instance name
proc find_macros {master_pattern name_pattern} {
  set found {}
  foreach inst $::macros {
    if {[string match $master_pattern [[$inst getMaster] getName]] && [regexp $name_pattern [plain_name $inst]]} {
      lappend found $inst
    }
  }
  return $found
}

proc macro_of {master_pattern name_pattern} {
  set found [find_macros $master_pattern $name_pattern]
  if {[llength $found] != 1} {
    error "expected one macro $master_pattern matching $name_pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

set row_a [list \
  [macro_of RM_IHPSG13_1P_64x64_* {^g_tx\[0\]\.u_tx\.u_mem_hb1\.u_sram$}] \
  [macro_of RM_IHPSG13_1P_64x64_* {^g_tx\[0\]\.u_tx\.u_mem_hb2\.u_sram$}] \
  [macro_of RM_IHPSG13_1P_64x64_* {^g_tx\[1\]\.u_tx\.u_mem_hb2\.u_sram$}] \
  [macro_of RM_IHPSG13_1P_64x64_* {^g_tx\[1\]\.u_tx\.u_mem_hb1\.u_sram$}]]
set row_b {}
set row_c_hist {}
foreach path {0 1 2 3} {
  lappend row_b [macro_of RM_IHPSG13_1P_64x64_* "^g_rx\\\[$path\\\]\\.u_rx\\.u_mem_coef\\.u_sram\$"]
  lappend row_c_hist [macro_of RM_IHPSG13_2P_256x16_* "^g_rx\\\[$path\\\]\\.u_rx\\.u_mem_hist\\.u_sram\$"]
}
set acc [macro_of RM_IHPSG13_2P_256x32_* {^u_corr\.u_mem_acc\.u_sram$}]
if {[llength $macros] != 13} {
  error "expected 13 macros, found [llength $macros]"
}

proc width_of {inst} {
  return [expr {[[$inst getMaster] getWidth] / double($::dbu)}]
}

proc height_of {inst} {
  return [expr {[[$inst getMaster] getHeight] / double($::dbu)}]
}

# Derive the band heights at the local density cap
set ab_height [expr {[height_of [lindex $row_a 0]] + [height_of [lindex $row_b 0]]}]
set c_height [height_of $acc]
set fixed [expr {$ab_height + $c_height + 4 * $halo}]
set available [expr {$core_height - $fixed}]
set corr_zone [expr {$passage + [width_of $acc] + $halo}]
set path_zone [expr {($core_width - $corr_zone) / 4.0}]
set area_t [expr {[dict get $group_area tx0] + [dict get $group_area tx1]}]
set area_r [expr {[dict get $group_area reg] + [dict get $group_area bist] + \
  [dict get $group_area rxc] + [dict get $group_area top]}]
set need_t [expr {$area_t / ($density_cap * $core_width)}]
set need_r [expr {$area_r / ($density_cap * $core_width)}]
set need_corr [expr {[dict get $group_area corr] / ($density_cap * $corr_zone)}]
set need_m $need_corr
set worst_path rx0
foreach path {rx0 rx1 rx2 rx3} {
  set need [expr {[dict get $group_area $path] / ($density_cap * $path_zone)}]
  if {$need > $need_m} {
    set need_m $need
    set worst_path $path
  }
}
set need_total [expr {$need_t + $need_m + $need_r}]
set scale [expr {$available / $need_total}]
set band_t [expr {$need_t * $scale}]
set band_m [expr {$need_m * $scale}]
set band_r [expr {$need_r * $scale}]

# Give the T band room for the transmit regions below the placer's target density, taking the
# height from the M and R bands. A region filled above that density stops global placement.
set tx_density [expr {$::env(TX_REGION_DENSITY) / 100.0}]
set need_region [expr {$area_t / ($tx_density * $core_width)}]
if {$need_region > $band_t} {
  set shrink [expr {($available - $need_region) / ($band_m + $band_r)}]
  set band_m [expr {$band_m * $shrink}]
  set band_r [expr {$band_r * $shrink}]
  set band_t $need_region
  puts [format "  T band raised to %.1f um for %.0f%% in the transmit regions; M and R scaled by %.3f" \
    $band_t [expr {100 * $tx_density}] $shrink]
}
puts "Band heights at [expr {round(100 * $density_cap)}]% local density"
puts [format "  fixed: rows A+B %.2f, row C %.2f, halos %.2f; left for bands %.2f um" \
  $ab_height $c_height [expr {4 * $halo}] $available]
puts [format "  T: tx0+tx1 %.0f um2 / (%.2f x %.0f um) = %.1f um" $area_t $density_cap $core_width $need_t]
puts [format "  M: worst of correlator %.1f um over %.0f um and LMS paths over %.0f um (%s) = %.1f um" \
  $need_corr $corr_zone $path_zone $worst_path $need_m]
puts [format "  R: register bank, BIST, cancel and top %.0f um2 / (%.2f x %.0f um) = %.1f um" \
  $area_r $density_cap $core_width $need_r]
if {$scale < 1.0} {
  puts [format "WARNING: bands need %.1f um but %.1f um are left; local density will exceed the cap" \
    $need_total $available]
}
puts [format "  scaled by %.3f: T %.1f, M %.1f, R %.1f um (local density %.1f%%)" \
  $scale $band_t $band_m $band_r [expr {100 * $density_cap / $scale}]]

# Stack the macro rows on the row grid
set y_c [expr {$y0 + [snap_up [expr {$band_r + $halo}] $row_height]}]
set c_top [expr {$y_c + $c_height}]
set y_b [expr {$y0 + [snap_up [expr {$c_top - $y0 + $halo + $band_m + $halo}] $row_height]}]
# Row C's SRAMs are mirrored, so their pins lie on its top edge. Lower the row, a row height at a
# time, until that edge lies at most ROW_C_EDGE_UM above a boundary of the global router's cells
# (GRT_CELL_UM, from the die origin). Where the edge cut a cell near its middle, as at 4.13 um in
# runs 30 and 33, the router led a net along the cell row and dropped it onto the SRAM's Metal4
# supply straps inside the edge. The row's bottom edge then lies near a boundary too.
set gcell $::env(GRT_CELL_UM)
set lowered 0
while {[expr {fmod($c_top + 1e-6, $gcell)}] > $::env(ROW_C_EDGE_UM)} {
  set y_c [expr {$y_c - $row_height}]
  set c_top [expr {$y_c + $c_height}]
  incr lowered
  if {$lowered > round($gcell / $row_height) + 1 || $y_c - $halo < $y0} {
    error "row C finds no place with its top edge near a global-route cell boundary"
  }
}
puts [format "  row C lowered by %d rows: top edge %.2f um, %.2f um above a %.1f um global-route cell boundary" \
  $lowered $c_top [expr {fmod($c_top + 1e-6, $gcell)}] $gcell]
# Leave a row between rows B and A. Their mirrored macro tops meet there, and abutted they
# break the kit's Metal2 and NWell spacing rules (M2.b, NW.b1), which need 1.8 um.
set y_a [expr {$y_b + [snap_up [expr {[height_of [lindex $row_b 0]] + 1.8}] $row_height]}]
set a_top [expr {$y_a + [height_of [lindex $row_a 0]]}]
puts [format "  rows: C at y %.2f, B at y %.2f, A at y %.2f; T band %.1f um to the core top" \
  $y_c $y_b $y_a [expr {$y1 - $a_top - $halo}]]

# Centre the channel on the clock entry and give the west column what is left
set ab_width [width_of [lindex $row_a 0]]
set middle [expr {$die_width / 2.0}]
set ab_block [expr {$ab_width * 2 + $halo}]
set x_a0 [snap_down [expr {$middle - $channel / 2.0 - $ab_block}] $x_pitch]
set column [expr {$x_a0 - $x0}]
set east [expr {$x1 - ($middle + $channel / 2.0 + $ab_block)}]
set column_need [expr {max(0.0, [dict get $group_area corr] / $density_cap - $corr_zone * $band_m) / \
  ($ab_height + 2 * $halo)}]
set column_need [expr {max($column_need, $passage)}]
puts [format "West column: middle %.1f - channel/2 %.0f - A0, A1 and gap %.1f - core edge %.2f = %.1f um" \
  $middle [expr {$channel / 2.0}] $ab_block $x0 $column]
puts [format "  needed: %.1f um (correlator beyond its zone over K, at least the west passage); east end %.1f um" \
  $column_need $east]
if {$column < $column_need || $east < $halo} {
  error "rows A and B do not fit around the middle channel"
}

proc place {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# Place rows A and B, tx0 west of the channel and tx1 east of it
set x_a1 [snap_up [expr {$x_a0 + $ab_width + $halo}] $x_pitch]
set x_a2 [snap_up [expr {$middle + $channel / 2.0}] $x_pitch]
set x_a3 [snap_up [expr {$x_a2 + $ab_width + $halo}] $x_pitch]
foreach inst $row_a x [list $x_a0 $x_a1 $x_a2 $x_a3] {
  place $inst $x $y_a MX
}
foreach inst $row_b x [list $x_a0 $x_a1 $x_a2 $x_a3] {
  place $inst $x $y_b R0
}
set channel_x0 [expr {$x_a1 + $ab_width}]
set channel_x1 $x_a2
puts [format "  channel between A1/B1 and A2/B2: x %.2f to %.2f (%.1f um)" \
  $channel_x0 $channel_x1 [expr {$channel_x1 - $channel_x0}]]

# Place row C, each history under its path and clear of the middle gap
set x_k [snap_up [expr {$x0 + $passage}] $x_pitch]
place $acc $x_k $y_c MX
set h_width [width_of [lindex $row_c_hist 0]]
set gap_west [expr {$middle - $channel / 2.0}]
set gap_east [expr {$middle + $channel / 2.0}]
set paths_x0 [expr {$x0 + $corr_zone}]
foreach path {0 1 2 3} {
  lappend desired [expr {$paths_x0 + ($path + 0.5) * $path_zone - $h_width / 2.0}]
}
set x_h1 [expr {min([lindex $desired 1], $gap_west - $h_width)}]
set x_h0 [expr {min([lindex $desired 0], $x_h1 - $halo - $h_width)}]
set x_h2 [expr {max([lindex $desired 2], $gap_east)}]
set x_h3 [expr {max([lindex $desired 3], $x_h2 + $h_width + $halo)}]
if {$x_h0 < $x_k + [width_of $acc] + $halo || $x_h3 + $h_width > $x1 - $halo} {
  error "row C does not fit: H0 at $x_h0, H3 ends at [expr {$x_h3 + $h_width}]"
}
set hist_x {}
foreach inst $row_c_hist x [list $x_h0 $x_h1 $x_h2 $x_h3] {
  set x [snap_down $x $x_pitch]
  lappend hist_x $x
  place $inst $x $y_c MX
}
puts [format "  row C: K at x %.2f, H0..H3 at x %s, middle gap %.1f to %.1f" \
  $x_k [join [lmap x $hist_x {format %.2f $x}] ", "] [expr {[lindex $hist_x 1] + $h_width}] [lindex $hist_x 2]]

# Check the macros
set grid [$tech getManufacturingGrid]
set boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  set llx [$box xMin]
  set lly [$box yMin]
  set urx [$box xMax]
  set ury [$box yMax]
  if {$llx < [um $x0] || $lly < [um $y0] || $urx > [um $x1] || $ury > [um $y1]} {
    error "macro [plain_name $inst] lies outside the core"
  }
  if {$llx % $grid != 0 || $lly % $grid != 0} {
    error "macro [plain_name $inst] is off the manufacturing grid"
  }
  foreach other $boxes {
    lassign $other name ollx olly ourx oury
    if {$llx < $ourx && $ollx < $urx && $lly < $oury && $olly < $ury} {
      error "macros [plain_name $inst] and $name overlap"
    }
  }
  lappend boxes [list [plain_name $inst] $llx $lly $urx $ury]
}
puts "Macros: [llength $macros] placed inside the core, none overlapping"

# Keep cells out of the halos
foreach inst $macros {
  set box [$inst getBBox]
  set h [um $halo]
  odb::dbBox_create $inst $h $h $h $h
  odb::dbBlockage_create $block [expr {[$box xMin] - $h}] [expr {[$box yMin] - $h}] \
    [expr {[$box xMax] + $h}] [expr {[$box yMax] + $h}]
}

# Rows, cut under the macros and their halos
cut_rows -halo_width_x $halo -halo_width_y $halo

# Keep the channels light for the clock trunk and the buses
set channel_density 20
set ab_y0 [expr {$y_b - $halo}]
set ab_y1 [expr {$a_top + $halo}]
create_blockage -region [list $gap_west [expr {$y_c - $halo}] $gap_east [expr {$c_top + $halo}]] \
  -max_density $channel_density
create_blockage -region [list $x0 [expr {$y_c - $halo}] $x_k [expr {$c_top + $halo}]] \
  -max_density $channel_density

# Keep the middle channel's mouth under row B light. In run 28, 96 global-route cells stayed
# congested after repair, most of them at the channel's foot (x 2080 to 2190 um, y 482 to 518 um),
# where the coefficient-store wrappers of B1 and B2 crowd the nets that come down the channel.
# The block is as wide as the channel and the two macro halos beside it, and reaches 40 um
# below row B's halo.
set mouth_depth 40
create_blockage -region [list [expr {$channel_x0 - $halo}] [expr {$ab_y0 - $mouth_depth}] \
  [expr {$channel_x1 + $halo}] $ab_y0] -max_density $channel_density
puts [format "  channel mouth kept at %d%%: x %.2f to %.2f, y %.2f to %.2f" $channel_density \
  [expr {$channel_x0 - $halo}] [expr {$channel_x1 + $halo}] [expr {$ab_y0 - $mouth_depth}] $ab_y0]

# Mark the placement regions. Rows A and B leave Metal2 to Metal4 without a vertical track,
# so only the west column, the middle channel and the east end can be crossed. Each transmit
# path keeps to its half of the T band, and the cells that feed both sides (the reference
# registers and the taps of wide nets) sit in the middle channel. Cells join their regions
# after global placement, because the global placer counts every fixed macro against a
# region's area.
set t_y0 [expr {$a_top + $halo}]
set region_boxes [dict create \
  tx0 [list [list $x0 $t_y0 $middle $y1]] \
  tx1 [list [list $middle $t_y0 $x1 $y1]] \
  channel [list [list $channel_x0 $ab_y0 $channel_x1 $ab_y1]]]
dict set group_area channel 0.0
dict for {group boxes} $region_boxes {
  set region [odb::dbRegion_create $block ${group}_region]
  $region setRegionType INCLUSIVE
  set region_area 0.0
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    odb::dbBox_create $region [um $bx0] [um $by0] [um $bx1] [um $by1]
    set region_area [expr {$region_area + ($bx1 - $bx0) * ($by1 - $by0)}]
  }
  puts [format "Region %-7s %d boxes, %9.0f um2 of cells in %9.0f um2 (%.1f%%)" $group [llength $boxes] \
    [dict get $group_area $group] $region_area [expr {100 * [dict get $group_area $group] / $region_area}]]
}

# Place pins by edge
proc place_group {names edge layer center pitch} {
  set count [llength $names]
  set start [expr {$center - ($count - 1) * $pitch / 2.0}]
  set index 0
  foreach name $names {
    set along [expr {$start + $index * $pitch}]
    # The pin size is in x and y: 0.8 um reaches into the die on every edge. A west pin sized
    # {0.2 0.8} stood 0.8 um tall and 0.2 um deep, place_pin spread such pins to 1.26 um, and the
    # router left Metal3 spacing violations (M3.b) between them (run 28).
    switch $edge {
      north { set location [list [snap_down $along $::x_pitch] $::die_height]; set size {0.2 0.8} }
      south { set location [list [snap_down $along $::x_pitch] 0]; set size {0.2 0.8} }
      west  { set location [list 0 [snap_down $along $::y_pitch]]; set size {0.8 0.2} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
    incr index
  }
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports $pattern] {
      lappend group [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

set pin_pitch 2.88
place_group [port_names {tx0_*}] north Metal2 [expr {($x_a0 + $x_a1 + $ab_width) / 2.0}] $pin_pitch
place_group [port_names {tx1_*}] north Metal2 [expr {($x_a2 + $x_a3 + $ab_width) / 2.0}] $pin_pitch
foreach path {0 1 2 3} {
  set center [expr {[lindex $hist_x $path] + $h_width / 2.0}]
  place_group [port_names [list rxin${path}_* agc${path}_* rxout${path}_*]] south Metal2 $center $pin_pitch
}
place_group {clk rst_n} south Metal4 $middle 4.8
# Keep the register port beside the R band. Centred on row C, its pins came down the 60 um
# between the core edge and K, and 44 global-route cells overflowed there (run 27).
set r_center [expr {($y0 + $y_c) / 2.0}]
place_group [port_names {reg_clk reg_rst_n reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata*}] \
  west Metal3 $r_center 0.84
place_group [port_names {test_mode scan_en scan_in* scan_out*}] west Metal3 \
  [expr {($y_b + $a_top) / 2.0}] 2.52

set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "unplaced pin [$bterm getName]"
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "$unplaced pins were not placed"
}

# Record the floorplan figures
set report [open $::env(REPORT_DIR)/floorplan.rpt w]
puts $report [format "die_um %.2f %.2f" $die_width $die_height]
puts $report [format "core_um %.2f %.2f %.2f %.2f" $x0 $y0 $x1 $y1]
puts $report [format "start_utilization_pct %.2f" [expr {100 * $start_utilization}]]
puts $report [format "bands_um T %.1f M %.1f R %.1f" $band_t $band_m $band_r]
puts $report [format "rows_y_um A %.2f B %.2f C %.2f" $y_a $y_b $y_c]
puts $report [format "west_column_um %.2f" $column]
puts $report [format "channel_x_um %.2f %.2f" $channel_x0 $channel_x1]
close $report

write_db $::env(OUTPUT_DB)
