# Clock tree helpers

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc center_of {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($::dbu)}]
}

proc input_iterms {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc retime_tree {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# Walk a clock network from its root nets through the cells whose master matches
proc clock_nets {roots pattern} {
  set nets {}
  set pending [lmap name $roots {$::block findNet $name}]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [input_iterms $net] {
      set inst [$iterm getInst]
      if {![regexp $pattern [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $nets
}

# Latency in ns of a rise at a pin of the clock tree, at one scene. The upright edge is
# taken where both edges of the clock reach the pin.
proc clock_latency {pin clock scene} {
  set clock_object [sta::find_clock $clock]
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> path_scene path_clock mark] && \
        $path_scene eq $scene && $path_clock eq $clock} {
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set latency [sta::time_sta_ui [expr {[$path arrival] - [$clock_object time $edge]}]]
      if {![dict exists $found $edge] || $latency > [dict get $found $edge]} {
        dict set found $edge $latency
      }
    }
  }
  $paths finish
  foreach edge {rise fall} {
    if {[dict exists $found $edge]} {
      return [list $edge [dict get $found $edge]]
    }
  }
  return ""
}

# The first cell above a sink that is no buffer, or "" for the clock port
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {[set driver [driver_of $net]] ne ""} {
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Latency of every register and SRAM clock pin, as {pin kind latency}. Clock gates are
# no sinks and are left out.
proc sink_latencies {clock scene} {
  sta::worst_slack_cmd max
  set sinks {}
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match *lgcp* $master]} {
      continue
    }
    set latency [clock_latency $pin $clock $scene]
    if {$latency eq ""} {
      continue
    }
    lassign $latency edge value
    if {[string match RM_* $master]} {
      set kind sram
    } elseif {$edge eq "fall"} {
      set kind inverted
    } elseif {[clock_source $iterm] ne ""} {
      set kind gated
    } else {
      set kind flop
    }
    lappend sinks [list [get_full_name $pin] $kind $value]
  }
  return $sinks
}

proc leaf_buffers {} {
  set leaves {}
  foreach net [clock_nets {clk reg_clk} {^sg13g2_(buf|inv|slgcp)_}] {
    set driver [driver_of $net]
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]] || [$inst isFixed]} {
      continue
    }
    set loads [input_iterms $net]
    set leaf [expr {[llength $loads] > 0}]
    foreach iterm $loads {
      set load [$iterm getInst]
      if {[regexp {^sg13g2_(buf|slgcp)_} [[$load getMaster] getName]] && ![string match clkload* [$load getName]]} {
        set leaf 0
        break
      }
    }
    if {$leaf} {
      lappend leaves $inst
    }
  }
  return $leaves
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc report_tree {tag} {
  set file [open $::env(REPORT_DIR)/cts_tree.rpt a]
  foreach clock {clk reg_clk} {
    set sinks [sink_latencies $clock slow]
    set kinds {}
    foreach sink $sinks {
      dict lappend kinds [lindex $sink 1] [lindex $sink 2]
    }
    set values [lmap sink $sinks {lindex $sink 2}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set lines [list [format "%s, %s at the slow corner: %d sinks, insertion %.3f ns, skew %.3f ns" \
      $tag $clock [llength $values] $high [expr {$high - $low}]]]
    dict for {kind list} $kinds {
      lappend lines [format "  %-9s %5d sinks  latency %.3f to %.3f ns, mean %.3f ns" $kind [llength $list] \
        [tcl::mathfunc::min {*}$list] [tcl::mathfunc::max {*}$list] [mean $list]]
    }
    foreach line $lines {
      puts $line
      puts $file $line
    }
  }
  close $file
}

proc report_corner_timing {tag} {
  puts "Timing $tag"
  foreach scene {slow fast} {
    puts [format "  %-4s setup WNS %7.3f ns  TNS %9.3f ns  hold WNS %7.3f ns  TNS %8.3f ns" $scene \
      [sta::worst_slack -scene $scene -max] [sta::total_negative_slack -scene $scene -max] \
      [sta::worst_slack -scene $scene -min] [sta::total_negative_slack -scene $scene -min]]
  }
}
