source $::env(FLOW_DIR)/settings.tcl
read_db $::env(BUILD_DIR)/3_3_place.odb
source $::env(FLOW_DIR)/corners.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/clock_report.tcl
set block [ord::get_db_block]

# clock wires
# The platform estimates every clock wire at 51 ohm/um. The tree routes on
# M5 and above, where a wire has 19 ohm/um, so the stock figure puts the
# insertion delay about 40% too high and the tree is built for the wrong load.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-[lindex $signal_layers 1] -clock M4-[lindex $signal_layers 1]

read_sdc constraints/flow.sdc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
# The HB delay cells are the cheapest hold fix at the SRAM inputs, which need
# about 50 ps of hold at every corner, so they are freed from the platform's
# bar on *xp* cells.
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# SRAM clock pins
# The tree builder would put the 13 SRAMs on a macro tree of their own,
# which clocked them up to 150 ps before the registers on an earlier ASAP7
# block. They leave the clock net here and are hung on leaf nets of the
# register tree once it is built, so they see the registers' latency.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "[$inst getName]/[[$iterm getMTerm] getName] has no clock net"
      }
      lappend macro_clocks [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}
if {[llength $macro_clocks] != 13} {
  error "expected 13 SRAM clock pins, found [llength $macro_clocks]"
}

# clock tree
# Dummy loads are left out because the tree builder finds no layout for the
# inverters it picks for them (CTS-0118). One strong buffer for every level keeps the clock-pin slew near 40 ps at
# SS, under the 60 ps that sign-off allows at typical, and small clusters
# keep the leaf wires short. Level balancing keeps the branches behind the
# 955 clock gates as deep as the free branches: without it the first tree of
# this floorplan spread the register latencies from 287 to 865 ps. The tree's nets get no non-default rule: with
# one, timing repair after the tree has stopped on ASAP7 with ODB-0445.
repair_clock_inverters
clock_tree_synthesis \
  -buf_list BUFx12_ASAP7_75t_L \
  -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable \
  -sink_clustering_size 16 \
  -sink_clustering_max_diameter 30 \
  -distance_between_buffers 80 \
  -dont_use_dummy_load \
  -apply_ndr none \
  -balance_levels \
  -repair_clock_nets

# SRAMs onto the register tree
# Each SRAM gets a buffer of its own beside the leaf buffer nearest to its
# clock pin, driven by the same net, so it sits at the depth of the leaf
# buffers. It drives the long wire to the pin alone, which would otherwise
# slow a leaf net's registers. Only nets reached through buffers count, so
# a gated branch never clocks an SRAM, and a clock gate is no register here:
# the clock gates' own tree leaves lie about 150 ps ahead of the registers'.
proc leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set flops 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        incr flops
      }
    }
    if {$flops} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set dbu [$block getDbUnitsPerMicron]
set leaves_of {}
foreach entry $macro_clocks {
  set root_name [lindex $entry 1]
  if {![dict exists $leaves_of $root_name]} {
    dict set leaves_of $root_name [leaf_nets [$block findNet $root_name]]
  }
}
foreach entry $macro_clocks {
  lassign $entry iterm root_name
  set leaves [dict get $leaves_of $root_name]
  set pin [$iterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach net $leaves {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf buffer of $root_name drives a register"
  }
  set parent [[$best findITerm A] getNet]
  set macro [$iterm getInst]
  lassign [$best getLocation] x y
  set name [string map {. _} [$macro getName]]
  $iterm connect $parent
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [list "[$macro getName]/[[$iterm getMTerm] getName]"] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name ${name}_clock_buffer -net_name ${name}_clock
  puts [format "%s clocked beside %s, %.1f um away" [$macro getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}

# legalization
detailed_placement
estimate_parasitics -placement

# The tree can be judged before repair, which takes most of the stage.
if {[info exists ::env(CTS_STOP_AFTER_TREE)]} {
  write_db $::env(BUILD_DIR)/4_1_tree.odb
  exit
}

# constraints after the tree
# The port budgets count from the registers' mean clock arrival, which is
# only known now, so the SDC is read again with the tree marked as built.
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "before repair"
report_clock_latency
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# timing repair at both corners
# A hold margin of 15 ps covers the difference between placement estimates
# and extracted wires at FF, which was 6 ps on an earlier ASAP7 block, and
# the 4 to 6 ps that hold loses when the block is timed flat at the top.
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 15 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $::env(BUILD_DIR)/4_cts.odb

# results
report_clock_latency
report_clock_slew
foreach corner {slow fast} {
  puts "corner $corner"
  report_checks -path_delay max -scenes $corner -format slack_only -digits 1
  report_checks -path_delay min -scenes $corner -format slack_only -digits 1
}
report_tns -digits 1
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -digits 1
report_design_area
