# Holds around timing repair

# Free the passage buffers for sizing, and keep repair off the nets of the middle channel's
# fixed cells. The resizer stops (RSZ-3006, RSZ-3009) when it has to buffer in front of a
# do-not-touch load, and a larger fixed cell would run past the end of the channel's rows.
proc release_for_repair {block} {
  set buffers {}
  set nets {}
  foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch]} {
      continue
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
      $inst setDoNotTouch 0
      lappend buffers $inst
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend nets $net
      }
    }
  }
  puts "Passage buffers freed for repair: [llength $buffers], nets of fixed cells held: [llength $nets]"
  return [list $buffers $nets]
}

# Hold the passage buffers again and free the nets
proc restore_after_repair {held} {
  lassign $held buffers nets
  foreach inst $buffers {
    $inst setDoNotTouch 1
  }
  foreach net $nets {
    $net setDoNotTouch 0
  }
}
