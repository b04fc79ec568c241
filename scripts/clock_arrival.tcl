# One corner a session, as sign-off times it, so no clock latency mixes corners.
set process $::env(CHECKED_CORNER)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set files [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]]
    read_liberty [lindex $files 0]
  }
}
foreach macro $::env(MACRO_NAMES) {
  read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$macro.lib
}
read_db $::env(CHECKED_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(CHECKED_SPEF)]} {
  read_spef $::env(CHECKED_SPEF)
} else {
  # The flow estimates clock wires on M5, where the tree is routed, not at
  # the platform's 51 ohm/um.
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set failures 0

proc arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq "" || abs($late) > 1e6} {
    return ""
  }
  expr {($late + $early) / 2.0}
}

# registers on port paths
# Found in the database by walking through combinational cells, because the
# timer's fan-in search crashes on this netlist.
proc port_registers {bterm} {
  set found {}
  set pending [list [$bterm getNet]]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set inward [expr {[$bterm getIoType] eq "INPUT" ? [$iterm getIoType] eq "INPUT" : [$iterm getIoType] eq "OUTPUT"}]
      if {!$inward} {
        continue
      }
      # The database escapes the brackets of a flat name and the timer does
      # not, so the backslashes go before the names are compared.
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        dict set found [string map {\\ {}} [$inst getName]] 1
        continue
      }
      foreach other [$inst getITerms] {
        if {[[$other getMTerm] getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$bterm getIoType] eq "INPUT" && [$other getIoType] eq "OUTPUT"} {
          lappend pending [$other getNet]
        } elseif {[$bterm getIoType] ne "INPUT" && [$other getIoType] eq "INPUT"} {
          lappend pending [$other getNet]
        }
      }
    }
  }
  dict keys $found
}

set port_registers {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(clk|cfg_clk|scan_clk|rst_n|cfg_rst_n|test_mode|scan_en|scan_in|scan_out)} [$bterm getName]]} {
    continue
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach name [port_registers $bterm] {
    dict set port_registers $name 1
  }
}

foreach clock {clk cfg_clk} {
  set period [get_property [get_clocks $clock] period]
  set bar [expr {max(0.05 * $period, 30.0)}]
  set all {}
  set ports {}
  foreach register [all_registers -clock $clock -edge_triggered] {
    set pin [get_pins -of_objects $register -filter "is_clock==1"]
    if {[llength $pin] != 1} {
      continue
    }
    set time [arrival $pin]
    if {$time eq ""} {
      puts "FAIL $clock: no propagated arrival at [get_full_name $pin]"
      incr failures
      continue
    }
    lappend all $time
    if {[dict exists $port_registers [get_full_name $register]]} {
      lappend ports $time
    }
  }
  if {![llength $all] || ![llength $ports]} {
    puts "FAIL $clock: [llength $all] registers, [llength $ports] of them on port paths"
    incr failures
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set port_mean [expr {[tcl::mathop::+ {*}$ports] / [llength $ports]}]
  set port_spread [expr {max([tcl::mathfunc::max {*}$ports] - $mean, $mean - [tcl::mathfunc::min {*}$ports])}]
  puts [format "%s %s: %d registers, insertion %.1f ps (%.1f to %.1f), skew %.1f ps" $clock $process \
    [llength $all] $mean [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] \
    [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
  puts [format "%s %s: %d port registers, insertion %.1f ps, at most %.1f ps from the mean of all registers" $clock $process \
    [llength $ports] $port_mean $port_spread]

  # SRAM clock pins
  # Sign-off measures the registers and leaves the macros out, so the SRAMs
  # are held here to the same bar around the registers' mean.
  if {$clock ne "clk"} {
    continue
  }
  set memories 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    incr memories
    set pin [sta::find_pin "[$inst getName]/clk"]
    set time [arrival $pin]
    if {$time eq ""} {
      puts "FAIL [$inst getName]/clk has no propagated arrival"
      incr failures
      continue
    }
    set offset [expr {$time - $mean}]
    set verdict [expr {abs($offset) > $bar ? "FAIL" : "pass"}]
    puts [format "%s %s/clk at %.1f ps, %+.1f ps from the registers' mean (bar %.0f ps)" $verdict [$inst getName] $time $offset $bar]
    if {$verdict eq "FAIL"} {
      incr failures
    }
  }
  if {!$memories} {
    puts "FAIL $clock: no SRAM in the database"
    incr failures
  }
}

if {$failures} {
  puts "clock arrival $process: $failures failures"
  exit 1
}
puts "clock arrival $process: passed"
