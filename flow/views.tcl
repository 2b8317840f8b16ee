# Hand-off views of im2c

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set top im2c

# Liberty of each corner
set stdcell_lib {
  slow sg13g2_stdcell_slow_1p08V_125C
  typ  sg13g2_stdcell_typ_1p20V_25C
  fast sg13g2_stdcell_fast_1p32V_m40C
}
set sram_suffix {
  slow slow_1p08V_125C
  typ  typ_1p20V_25C
  fast fast_1p32V_m55C
}

proc read_corner_liberty {corner args} {
  global kit stdcell_lib sram_suffix
  read_liberty {*}$args $kit/sg13g2_stdcell/lib/[dict get $stdcell_lib $corner].lib
  foreach macro $::env(MACROS) {
    read_liberty {*}$args $kit/sg13g2_sram/lib/${macro}_[dict get $sram_suffix $corner].lib
  }
}

switch $::env(VIEW_STEP) {
  layout {
    read_db $::env(INPUT_DB)

    # Write the netlists without fill cells, as the flow does
    write_verilog -remove_cells $::env(FILL_CELLS) $::env(OUTPUT_V)
    write_verilog -include_pwr_gnd -remove_cells $::env(FILL_CELLS) $::env(OUTPUT_PWR_V)

    # Write the abstract and make sure that both supplies reached it
    write_abstract_lef $::env(OUTPUT_LEF)
    set stream [open $::env(OUTPUT_LEF)]
    set lef [read $stream]
    close $stream
    foreach {net use} {VDD POWER VSS GROUND} {
      if {![regexp "PIN $net\\s+DIRECTION INOUT ;\\s+USE $use ;" $lef]} {
        error "the abstract has no $use pin $net"
      }
    }
    puts "Wrote $::env(OUTPUT_V), $::env(OUTPUT_PWR_V) and $::env(OUTPUT_LEF)"
  }

  sdc {
    # Load every corner, so that the reference pins suit all three
    set corners {slow typ fast}
    define_corners {*}$corners
    foreach corner $corners {
      read_corner_liberty $corner -corner $corner
    }
    read_db $::env(INPUT_DB)
    foreach corner $corners {
      read_spef -corner $corner $::env(INPUT_SPEF)
    }

    set ::clock_tree_built 1
    read_sdc $::env(MODE_SDC)
    foreach sdc $::env(MODE_EXCEPTIONS) {
      read_sdc $sdc
    }
    write_sdc -no_timestamp -digits 4 $::env(OUTPUT_SDC).raw

    # Title the written file
    set stream [open $::env(OUTPUT_SDC).raw]
    set body [read $stream]
    close $stream
    set stream [open $::env(OUTPUT_SDC) w]
    puts $stream "# IM2 canceller, $::env(MODE) mode, on the routed database"
    puts $stream "# Written by flow/views.tcl from [join [concat $::env(MODE_SDC) $::env(MODE_EXCEPTIONS)] { and }],\
      with every clock propagated. Each port budget"
    puts $stream "# counts from the clock pin of the register nearest the mean clock arrival at the slow, typical"
    puts $stream "# and fast corners (-reference_pin)."
    puts -nonewline $stream $body
    close $stream
    file delete $::env(OUTPUT_SDC).raw
    puts "Wrote $::env(OUTPUT_SDC)"
  }

  model {
    # Load one corner only. With several loaded, the fast model gets the slow clock-to-output.
    set corner $::env(CORNER)
    read_corner_liberty $corner
    read_db $::env(INPUT_DB)
    read_spef $::env(INPUT_SPEF)
    read_sdc $::env(MODEL_SDC)
    write_timing_model -library_name ${top}_$corner -cell_name $top $::env(OUTPUT_LIB)
    puts "Wrote $::env(OUTPUT_LIB)"
  }

  default {
    error "unknown view step $::env(VIEW_STEP)"
  }
}
