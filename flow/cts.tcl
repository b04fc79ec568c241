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

# tree walks
# A walk goes down from a net through the tree's buffers only. It returns the
# registers and latches it reaches, the clock gates it stops at, and the nets
# it passed, so a gated branch is never taken for part of the free tree.
proc tree_walk {root} {
  set flops {}
  set gates {}
  set nets {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[string match ICG* [$master getName]]} {
        lappend gates $inst
      } elseif {[$master isSequential]} {
        lappend flops $inst
      }
    }
  }
  list $flops $gates $nets
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The timer does not take the database's backslashes before brackets.
proc arrival_at {inst pin} {
  get_property [sta::find_pin [string map {\\ {}} "[$inst getName]/$pin"]] arrival_max_rise
}

proc median {values} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}

proc flop_median {flops} {
  median [lmap flop $flops {arrival_at $flop CLK}]
}

proc input_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $pins
}

proc mux_output {name} {
  [[ord::get_db_block] findInst $name] findITerm Y
}

proc location_um {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

# arrivals of the tree as built
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set core_root [[mux_output u_core_clock_mux.u_mux] getNet]
set ring_root [[mux_output u_ring_clock_mux.u_mux] getNet]
lassign [tree_walk $core_root] free_flops core_gates free_nets
set target [flop_median $free_flops]
puts [format "tree: %d free registers, median clock arrival %.1f ps; %d clock gates" \
  [llength $free_flops] $target [llength $core_gates]]

# gated branches
# The tree builder balances the branches behind the clock gates against the
# free tree coarsely: on place-a-6 the registers behind a gate had median
# arrivals 30 to 90 ps before the free registers' (cts-a6), and the skew
# between neighbours on a scan hop was fixed by hold buffers. A buffer in
# front of a gate's clock pin delays its whole branch; one is added in each
# round to every gate whose registers' median lies more than the tolerance
# before the free registers' median, until none does.
set balance_tolerance 12.0
set delay_buffer BUFx4_ASAP7_75t_L
set gate_flops {}
foreach gate $core_gates {
  set flops [lindex [tree_walk [[$gate findITerm GCLK] getNet]] 0]
  if {[llength $flops]} {
    dict set gate_flops [$gate getName] $flops
  }
}
set added 0
for {set round 1} {$round <= 8} {incr round} {
  set early 0
  set worst 0.0
  dict for {name flops} $gate_flops {
    set gap [expr {$target - [flop_median $flops]}]
    set worst [expr {max($worst, $gap)}]
    if {$gap <= $balance_tolerance} {
      continue
    }
    set gate [[ord::get_db_block] findInst $name]
    insert_buffer -buffer_cell $delay_buffer -load_pins [list "$name/CLK"] -location [location_um $gate] \
      -buffer_name gate_delay_$added -net_name gate_delay_$added
    incr added
    incr early
  }
  puts [format "gated branches, round %d: %d more than %.0f ps early, the earliest by %.1f ps" \
    $round $early $balance_tolerance $worst]
  if {!$early} {
    break
  }
  estimate_parasitics -placement
}
puts "gated branches: $added delay buffers"

# ring tree
# In shift mode scan_clk drives the ring's tree and the core's through their
# clock muxes. The ring's 315 registers sat about 550 ps before the core's
# at SS (cts-a6), so the functional paths between ring and core missed hold by up
# to 235 ps at FF in that mode. In functional mode cfg_clk is asynchronous to
# clk, and the ring's port budgets follow its tree, so a later ring tree costs
# nothing there. Buffers go between the ring's clock mux and its tree until
# the ring's median arrival is within the tolerance of the core's.
lassign [tree_walk $ring_root] ring_flops
set ring_before [flop_median $ring_flops]
set ring_delays 0
while {$target - [flop_median $ring_flops] > $balance_tolerance && $ring_delays < 80} {
  set loads [input_pins $ring_root]
  set mux [[ord::get_db_block] findInst u_ring_clock_mux.u_mux]
  insert_buffer -buffer_cell $delay_buffer -load_pins $loads -location [location_um $mux] \
    -buffer_name ring_delay_$ring_delays -net_name ring_delay_$ring_delays
  incr ring_delays
  if {$ring_delays % 4 == 0} {
    estimate_parasitics -placement
  }
}
estimate_parasitics -placement
puts [format "ring tree: median clock arrival %.1f ps before, %.1f ps after %d delay buffers" \
  $ring_before [flop_median $ring_flops] $ring_delays]

# SRAMs onto the register tree
# Each SRAM gets a buffer of its own, driven by a net of the free tree (never
# one behind a clock gate), so that its clock pin sees the free registers'
# median arrival less a lead: a read takes about 240 ps of the period, and on
# cts-a6, where each SRAM hung beside its nearest leaf buffer, map 2's SRAM
# was clocked 190 ps after the register that takes its read. The new buffer
# stands beside the driver of the chosen net and drives the wire to the pin.
# A first try of this stage took the buffer and its wire as 30 ps and missed
# the aim by up to 138 ps: measured there, they take about 25 ps and 1 ps for
# each micrometre between driver and pin at SS. The net whose arrival plus
# that estimate comes nearest the aim is chosen.
# A long wire needs repeaters: on cts-a7 the channel memory's buffer drove a
# wire of 121 um, and that pin had the design's worst clock slew, 253.4 ps at
# SS against the 60 ps that sign-off allows at typical. A wire's share of a
# slew grows with the square of its length, so a wire longer than the reach
# is cut into equal pieces of at most the reach by further buffers on the
# line from driver to pin. Taking only nets within the reach instead (tried
# first on pass-2) clocked slot-buffer banks 2 and 3 at 830 ps against an aim
# of 713 ps, because no early net lies near them.
# A repeated wire is faster than the single one: counting 25 ps a buffer and
# 1 ps a micrometre for it clocked the 13 SRAMs 17 to 49 ps before the aim on
# the second pass-2 tree. Fitted on those 13, a line with repeaters takes
# 45.4 ps, 21.2 ps a repeater and 0.37 ps a micrometre (within 5 ps of each).
set sram_lead 30.0
set buffer_delay 25.0
set wire_delay 1.0
set sram_reach 40.0
set repeated_delay 45.4
set repeater_delay 21.2
set repeated_wire_delay 0.37
set sram_target [expr {$target - $sram_lead}]
set dbu [$block getDbUnitsPerMicron]
set candidates {}
foreach net $free_nets {
  set driver [driver_of $net]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set inst [$driver getInst]
  lassign [$inst getLocation] x y
  lappend candidates [list $net $inst $x $y [arrival_at $inst Y]]
}
# The pins are joined to their nets in the database first and the
# parasitics estimated again before the buffers go in: on estimated
# parasitics both connect_pin and a joined pin stop insert_buffer with
# EST-0104 (inconsistent parasitics state).
set chosen {}
foreach entry $macro_clocks {
  lassign $entry iterm root_name
  if {$root_name ne [$core_root getName]} {
    error "[[$iterm getInst] getName] was clocked from $root_name, not from the core's clock mux"
  }
  set pin [$iterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best ""
  set best_score 0
  foreach candidate $candidates {
    lassign $candidate net inst x y arrival
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set repeaters [expr {max(0, int(ceil($distance / $sram_reach)) - 1)}]
    if {$repeaters} {
      set estimate [expr {$arrival + $repeated_delay + $repeater_delay * $repeaters + $repeated_wire_delay * $distance}]
    } else {
      set estimate [expr {$arrival + $buffer_delay + $wire_delay * $distance}]
    }
    set score [expr {abs($estimate - $sram_target) + 0.05 * $distance}]
    if {$best eq "" || $score < $best_score} {
      set best $candidate
      set best_score $score
      set best_distance $distance
    }
  }
  lassign $best net inst x y arrival
  $iterm connect $net
  set repeaters [expr {max(0, int(ceil($best_distance / $sram_reach)) - 1)}]
  lappend chosen [list $iterm $x $y $pin_x $pin_y $repeaters]
  puts [format "%s clocked from %s (arrival %.1f ps), %.1f um away, %d repeaters" [[$iterm getInst] getName] [$net getName] \
    $arrival $best_distance $repeaters]
}
estimate_parasitics -placement
foreach entry $chosen {
  lassign $entry iterm x y
  set macro [$iterm getInst]
  set name [string map {. _} [$macro getName]]
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [list "[$macro getName]/[[$iterm getMTerm] getName]"] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name ${name}_clock_buffer -net_name ${name}_clock
}
estimate_parasitics -placement
# Each repeater goes in just ahead of the pin, so they are inserted from the
# driver's end on, one round for all SRAMs at a time, with the parasitics
# estimated again between rounds, as before the first buffers. A repeater
# that falls on a macro is moved to a row by the legalization below.
set round 1
while {1} {
  set inserted 0
  foreach entry $chosen {
    lassign $entry iterm x y pin_x pin_y repeaters
    if {$round > $repeaters} {
      continue
    }
    set macro [$iterm getInst]
    set name [string map {. _} [$macro getName]]
    set fraction [expr {double($round) / ($repeaters + 1)}]
    set location [list [expr {($x + $fraction * ($pin_x - $x)) / double($dbu)}] \
      [expr {($y + $fraction * ($pin_y - $y)) / double($dbu)}]]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [list "[$macro getName]/[[$iterm getMTerm] getName]"] \
      -location $location -buffer_name ${name}_clock_repeater_$round -net_name ${name}_clock_$round
    incr inserted
  }
  if {!$inserted} {
    break
  }
  estimate_parasitics -placement
  incr round
}
foreach entry $macro_clocks {
  set macro [[lindex $entry 0] getInst]
  puts [format "%s clock arrival %.1f ps (aim %.1f ps)" [$macro getName] [arrival_at $macro clk] $sram_target]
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
