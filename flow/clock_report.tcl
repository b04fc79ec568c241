# worst slew at any input pin of a clock net
proc report_clock_slew {} {
  set worst 0.0
  set where ""
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
        set where [get_full_name $pin]
      }
    }
  }
  puts [format "worst clock-tree slew %.1f ps at %s" $worst $where]
}

# arrival of a rising clock edge at one corner
# The pin properties take the latest arrival over all corners and the
# earliest over all corners, so they pair SS with FF. The timer's path tags
# name the scene and the clock, which keeps one corner and one clock apart:
# every register sees clk or cfg_clk and also scan_clk through the clock
# muxes. Side is max (late) or min (early); the result is in ps, or empty
# when the clock does not reach the pin.
proc corner_arrival {name clock scene side} {
  set pin [sta::find_pin [string map {\\ {}} $name]]
  if {$pin eq "" || $pin eq "NULL"} {
    return ""
  }
  # The path iterator does not bring the timing up to date, which a
  # property query does.
  get_property $pin arrival_max_rise
  set found ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> corner source]} {
        continue
      }
      if {$corner ne $scene || $source ne $clock} {
        continue
      }
      set time [expr {[$path arrival] * 1e12}]
      if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
        set found $time
      }
    }
    $paths finish
  }
  return $found
}

proc corner_scenes {} {
  set scenes {}
  foreach scene {slow typical fast} {
    if {[lsearch -exact [get_scenes] $scene] >= 0} {
      lappend scenes $scene
    }
  }
  return $scenes
}

proc percentile {sorted fraction} {
  lindex $sorted [expr {min([llength $sorted] - 1, int($fraction * [llength $sorted]))}]
}

# registers of one clock, one corner at a time
proc report_tree_corners {clock} {
  set names {}
  foreach register [all_registers -clock $clock -edge_triggered] {
    set pin [get_pins -of_objects $register -filter "is_clock==1"]
    if {[llength $pin] == 1} {
      lappend names [get_full_name $pin]
    }
  }
  foreach scene [corner_scenes] {
    set late {}
    set early {}
    set missing 0
    foreach name $names {
      set time [corner_arrival $name $clock $scene max]
      if {$time eq ""} {
        incr missing
        continue
      }
      lappend late $time
      set time [corner_arrival $name $clock $scene min]
      if {$time ne ""} {
        lappend early $time
      }
    }
    if {![llength $late]} {
      error "$clock $scene: no register with a propagated arrival"
    }
    set late [lsort -real $late]
    puts [format "%s %s: %d registers, late arrival %.1f, p1 %.1f, median %.1f, p99 %.1f, max %.1f ps, skew %.1f ps; early from %.1f ps; %d without arrival" \
      $clock $scene [llength $late] [lindex $late 0] [percentile $late 0.01] [percentile $late 0.5] \
      [percentile $late 0.99] [lindex $late end] [expr {[lindex $late end] - [lindex $late 0]}] \
      [tcl::mathfunc::min {*}$early] $missing]
  }
}

# clock-pin slew of every sink at one corner
# Sinks are the clock pins of registers, latches, clock gates and SRAMs. The
# rise and fall slews are taken at the corner's late side.
proc sink_slew {iterm scene} {
  set name [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set vertex [lindex [[sta::find_pin $name] vertices] 0]
  set scenes [get_scenes $scene]
  expr {max([$vertex slew_scenes_string rise $scenes max 0 3], [$vertex slew_scenes_string fall $scenes max 0 3])}
}

proc clock_sinks {} {
  set sinks {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [$iterm getIoType] ne "INPUT"} {
        continue
      }
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [string equal -nocase clk [[$iterm getMTerm] getName]]} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc report_sink_slews {scene limit} {
  set slews {}
  foreach iterm [clock_sinks] {
    lappend slews [list [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] [sink_slew $iterm $scene]]
  }
  if {![llength $slews]} {
    error "no clock sink with a net"
  }
  set slews [lsort -real -decreasing -index 1 $slews]
  set over 0
  foreach entry $slews {
    if {[lindex $entry 1] > $limit} {
      incr over
    }
  }
  puts [format "clock-pin slew at %s: %d sinks, %d over %.0f ps, worst ten:" $scene [llength $slews] $over $limit]
  foreach entry [lrange $slews 0 9] {
    puts [format "  %.1f ps %s" [lindex $entry 1] [lindex $entry 0]]
  }
}
