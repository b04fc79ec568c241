# Clock arrival of every clock sink at one corner, with the path up the tree.
# A report, not a check: it writes one row a sink to $CLOCK_SINKS_OUT, which
# scripts/clock_sinks.py summarizes by branch. One corner a session, so that
# no latency mixes corners. Wires are estimated from placement, clock wires
# on M5 as the clock-tree stage estimates them.
#   CHECKED_DB     database with a clock tree
#   CHECKED_CORNER SS, TT or FF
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
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# row: master, pin, late rising arrival (ps), clock net, cells up to the
# root, and those cells as master:instance from the sink up
set out [open $::env(CLOCK_SINKS_OUT) w]
set rows 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![string equal -nocase clk [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set name [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
    set arrival [get_property [sta::find_pin $name] arrival_max_rise]
    set path {}
    set up $net
    while {[llength $path] < 40} {
      set driver ""
      foreach other [$up getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      lappend path "[[$driver getMaster] getName]:[$driver getName]"
      set input ""
      foreach other [$driver getITerms] {
        if {[$other getIoType] eq "INPUT" && [[$other getMTerm] getName] in {A CLK}} {
          set input $other
        }
      }
      if {$input eq "" || [$input getNet] eq "NULL"} {
        break
      }
      set up [$input getNet]
    }
    puts $out "[$master getName]\t$name\t$arrival\t[$net getName]\t[llength $path]\t[join $path |]"
    incr rows
  }
}
close $out
if {!$rows} {
  error "no clock sink found in $::env(CHECKED_DB)"
}
puts "$rows clock sinks written to $::env(CLOCK_SINKS_OUT)"
