# Corner parasitics from one extraction

# Write the slow and fast corners' parasitics next to the nominal SPEF. The kit's OpenRCX rules
# hold one nominal corner, and the sign-off times the slow corner with that capacitance times
# RC_SLOW_SCALE and the fast corner with it times RC_FAST_SCALE, so repair aims at the same.
proc write_corner_spefs {spef} {
  set base [file rootname $spef]
  adjust_rc -res_factor 1.0 -cc_factor $::env(RC_SLOW_SCALE) -gndc_factor $::env(RC_SLOW_SCALE)
  write_spef ${base}_slow.spef
  set back [expr {$::env(RC_FAST_SCALE) / double($::env(RC_SLOW_SCALE))}]
  adjust_rc -res_factor 1.0 -cc_factor $back -gndc_factor $back
  write_spef ${base}_fast.spef
  foreach corner {slow fast} {
    if {![file exists ${base}_${corner}.spef]} {
      error "no $corner corner parasitics written for $spef"
    }
  }
}

proc read_corner_spefs {spef} {
  set base [file rootname $spef]
  foreach corner {slow fast} {
    read_spef -corner $corner ${base}_${corner}.spef
  }
}
