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
# name the scene, which keeps one corner apart. Side is max (late) or min
# (early); the result is in ps, or empty when no clock reaches the pin.
proc corner_arrival {name scene side} {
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
      if {![regexp {^\S+ (\S+) \S+ \S+ \^ \(clock (?:prop|ideal)\)} [$path tag] -> corner] || $corner ne $scene} {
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
  foreach scene {slow fast} {
    set late {}
    set early {}
    set missing 0
    foreach name $names {
      set time [corner_arrival $name $scene max]
      if {$time eq ""} {
        incr missing
        continue
      }
      lappend late $time
      set time [corner_arrival $name $scene min]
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
