source $::env(FLOW_DIR)/settings.tcl

# sessions
# The stage runs in two sessions. With CTS_STEP set to tree it builds the tree
# on the placed database and writes 4_1_tree.odb, and with CTS_STEP set to
# repair it repairs that tree and writes 4_cts.odb, so a repair that is
# stopped or changed starts again from the tree.
set session $::env(CTS_STEP)
if {$session eq "tree"} {
  read_db $::env(BUILD_DIR)/3_3_place.odb
} elseif {$session eq "repair"} {
  read_db $::env(BUILD_DIR)/4_1_tree.odb
} else {
  error "CTS_STEP is $session, not tree or repair"
}
source $::env(FLOW_DIR)/corners.tcl

# typical corner
# The sign-off's clocks check judges clock-pin slew at TT, so the tree
# session times a third scene for its reports. It must be defined before any
# parasitics are set: a scene added later stops the parasitics estimate with
# an assertion. The repair session leaves it out, because repair does not
# change the clock nets and a third scene slows every timing update.
if {$session eq "tree"} {
  set typical_libraries {}
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      lappend typical_libraries [lindex [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]] 0]
    }
  }
  foreach macro $::env(MACRO_NAMES) {
    lappend typical_libraries $::env(PLATFORM_DIR)/lib/NLDM/$macro.lib
  }
  define_scene typical -mode default -liberty {}
  foreach library $typical_libraries {
    read_liberty -corner typical $library
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/clock_report.tcl
set block [ord::get_db_block]

# clock wires
# The platform estimates every clock wire at 51 ohm/um. The tree routes on
# M5 and above, where a wire has 19 ohm/um, so the stock figure puts the
# insertion delay about 40% too high and the tree is built for the wrong load.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-[lindex $signal_layers 1] -clock M4-[lindex $signal_layers 1]

# constraints
# The port budgets count from the registers' mean clock arrival, which is
# only known once the tree is built, so the repair session reads the SDC with
# the tree marked as built.
if {$session eq "repair"} {
  set ::clock_tree_built 1
}
read_sdc constraints/flow.sdc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
# The HB delay cells are the cheapest hold fix at the SRAM inputs, which need
# about 50 ps of hold at every corner, so they are freed from the platform's
# bar on *xp* cells.
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# clock muxes
# On cts-p4 the tree builder moved both muxes from the north pins onto their
# trees' root buffers, so each clock port drove over 120 um of wire into a
# repair buffer. They are fixed where global placement put them, and the
# stage stops if any step moves them.
set clock_muxes {u_core_clock_mux.u_mux u_ring_clock_mux.u_mux}
set mux_places {}
foreach name $clock_muxes {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  dict set mux_places $name [$inst getLocation]
}

proc check_muxes {step} {
  global mux_places
  dict for {name place} $mux_places {
    set now [[[ord::get_db_block] findInst $name] getLocation]
    if {$now ne $place} {
      error "$step moved $name from $place to $now"
    }
  }
}

# stage reports
proc report_latch_slews {} {
  set slews {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match DLL* [[$inst getMaster] getName]]} {
      lappend slews [list [$inst getName] [sink_slew [$inst findITerm CLK] typical]]
    }
  }
  set slews [lsort -real -index 1 $slews]
  set values [lmap entry $slews {lindex $entry 1}]
  puts [format "lockup latches: %d, clock-pin slew at TT %.1f to %.1f ps, median %.1f ps, %d over 60 ps; latest %s" \
    [llength $slews] [lindex $values 0] [lindex $values end] [median $values] [llength [lmap value $values {if {$value > 60.0} {set value} else continue}]] \
    [lindex $slews end 0]]
}

proc sram_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc report_sram_clocks {} {
  set mean [mean [register_arrivals clk clk slow]]
  set typical [expr {"typical" in [corner_scenes]}]
  foreach iterm [sram_clock_pins] {
    set arrival [corner_arrival [pin_name $iterm] clk slow max]
    set line [format "%s clock arrival at SS %.1f ps, %+.1f ps from the registers' mean of %.1f ps" \
      [[$iterm getInst] getName] $arrival [expr {$arrival - $mean}] $mean]
    if {$typical} {
      append line [format ", slew at TT %.1f ps" [sink_slew $iterm typical]]
    }
    puts $line
  }
}

proc report_clock_buffers {} {
  set counts [dict create gate_delay 0 ring_delay 0 port_delay 0 leaf_delay 0 hold 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    dict for {kind count} $counts {
      if {[string match ${kind}* $name]} {
        dict incr counts $kind
      }
    }
  }
  puts [format "buffers in the database: %d at gates, %d on the ring, %d at port registers, %d at far sinks, %d for hold" \
    {*}[dict values $counts]]
}

proc report_stage {} {
  foreach clock {clk cfg_clk} {
    report_tree_corners $clock
  }
  report_clock_slew
  if {"typical" in [corner_scenes]} {
    report_sink_slews typical 60
    report_latch_slews
  } else {
    puts "clock-pin slews at TT: not timed in this session"
  }
  report_sram_clocks
  set core [register_arrivals clk scan_clk fast]
  set ring [register_arrivals cfg_clk scan_clk fast]
  puts [format "scan_clk at FF: ring median %.1f ps, core median %.1f ps and mean %.1f ps, ring less core median %+.1f ps" \
    [median $ring] [median $core] [mean $core] [expr {[median $ring] - [median $core]}]]
  report_clock_buffers
}

proc median {values} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}

proc pin_name {iterm} {
  string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
}

proc register_arrivals {domain clock scene} {
  set times {}
  foreach register [all_registers -clock $domain -edge_triggered] {
    set pin [get_pins -of_objects $register -filter "is_clock==1"]
    if {[llength $pin] != 1} {
      continue
    }
    set time [corner_arrival [get_full_name $pin] $clock $scene max]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    error "no register of $domain has a $clock arrival at $scene"
  }
  return $times
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# repair after the tree
# The repair session ends here, and the tree session goes on below.
if {$session eq "repair"} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  puts "before repair"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1

  # electrical repair
  # The tree and the moved clock gates leave long nets to gate enables: on tree
  # p2c an OAI21x1 drove 240 um to a clock gate of the ingress descriptors, with
  # 677 ps of slew, and it was the worst setup path.
  repair_design -slew_margin 20 -cap_margin 20

  # timing repair at SS and FF
  # The setup repair takes the violating endpoints worst first, and once it
  # has run CTS_SETUP_ITERATIONS iterations in all it gives each endpoint left
  # a single pass (flow/back.mk).
  # The hold margin covers the difference between placement estimates and
  # extracted wires at FF. On the routed database of route-p4-td3 the worst 1000
  # hold endpoints lost at most 13.6 ps to extraction (5% of them more than
  # 2.4 ps, the median 0.1 ps). The 4 to 6 ps that hold loses when the block is
  # timed flat at the top is left to the ECO stage's margin on extracted wires.
  repair_timing -setup -setup_margin 10 -repair_tns 100 -max_iterations $::env(CTS_SETUP_ITERATIONS) -verbose
  repair_timing -hold -hold_margin 15 -verbose
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement

  check_muxes "repair after the tree"
  write_db $::env(BUILD_DIR)/4_cts.odb

  # results
  puts "after repair"
  report_stage
  foreach corner {slow fast} {
    puts [format "%s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $corner \
      [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
      [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
  }
  report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -scenes fast -digits 1
  report_design_area
  exit
}

# SRAM clock pins
# The tree builder would put the 13 SRAMs on a macro tree of their own,
# which the sign-off command's notes on closing (asap7) report clocking SRAMs
# up to 150 ps before the registers. They leave the clock net here and are hung on leaf nets of the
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

# clock gates
# Every clock gate drives its registers itself, one ICGx4 for each cluster of
# at most 24 registers within 30 um, placed at the cluster's centre. A larger
# gate is cloned: each clone takes the gate's clock, enable and test enable,
# and a cluster of its registers. On tree p2c of pass-2 the tree builder gave
# every gate a tree of its own and balanced the rest of the tree to the
# deepest one with chains of delay buffers (743 ps to the free registers at
# SS); on trial cts-t1, with trees only below the large gates, those
# registers came up to 227 ps after the free ones, and an earlier clock for
# such a gate takes the same time from its enable (cts-t3, review CK-1).
set cluster_sinks 24
set cluster_diameter 30.0
set dbu [$block getDbUnitsPerMicron]
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]

proc clusters {pins} {
  global cluster_sinks cluster_diameter dbu
  set xs [lmap pin $pins {lindex [[$pin getInst] getLocation] 0}]
  set ys [lmap pin $pins {lindex [[$pin getInst] getLocation] 1}]
  set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
  set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {[llength $pins] <= $cluster_sinks && $width + $height <= $cluster_diameter} {
    return [list $pins]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index 1 [lmap pin $pins {list $pin [lindex [[$pin getInst] getLocation] $axis]}]]
  set half [expr {[llength $sorted] / 2}]
  concat [clusters [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 0}]] \
    [clusters [lmap entry [lrange $sorted $half end] {lindex $entry 0}]]
}

proc centre_of {pins} {
  set xs [lmap pin $pins {lindex [[$pin getInst] getLocation] 0}]
  set ys [lmap pin $pins {lindex [[$pin getInst] getLocation] 1}]
  list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set clones 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set pins {}
  foreach iterm [$output getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend pins $iterm
    }
  }
  if {![llength $pins]} {
    continue
  }
  $gate swapMaster $gate_master
  set groups [clusters $pins]
  $gate setLocation {*}[centre_of [lindex $groups 0]]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set name "[$gate getName]_clone_$index"
    set clone [odb::dbInst_create $block $gate_master $name]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "${name}_gclk"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach pin $group {
      $pin disconnect
      $pin connect $net
    }
    $clone setLocation {*}[centre_of $group]
    $clone setPlacementStatus PLACED
    incr clones
  }
}
detailed_placement
check_muxes "legalization of the clock gates"
puts "clock gates: [llength $gates] gates and $clones clones, each driving at most $cluster_sinks registers within $cluster_diameter um"

# clock tree
# Only the mux outputs get a tree, which leaves the gates' nets as they are.
# Dummy loads are left out because the tree builder finds no layout for the
# inverters it picks for them (CTS-0118). One strong buffer for every level keeps the clock-pin slew near 40 ps at
# SS, under the 60 ps that sign-off allows at typical, and small clusters
# keep the leaf wires short. The tree's nets get no non-default rule: with
# one, timing repair after the tree has stopped on ASAP7 with ODB-0445.
# The builder takes the gates' clock pins as macro sinks and clusters them
# apart, by default in fours over up to 168 um (cts-p4), so they get the
# registers' bounds. Tree buffers are SLVT, which the sign-off command's notes
# on closing (asap7) report as about 13% less insertion than LVT.
set clock_buffer BUFx12_ASAP7_75t_SL
repair_clock_inverters
check_muxes repair_clock_inverters
clock_tree_synthesis \
  -buf_list $clock_buffer \
  -root_buf $clock_buffer \
  -sink_clustering_enable \
  -sink_clustering_size 16 \
  -sink_clustering_max_diameter 30 \
  -macro_clustering_size 16 \
  -macro_clustering_max_diameter 30 \
  -distance_between_buffers 80 \
  -dont_use_dummy_load \
  -apply_ndr none \
  -clk_nets [join [lmap mux $clock_muxes {[[[$block findInst $mux] findITerm Y] getNet] getName}]] \
  -repair_clock_nets
check_muxes clock_tree_synthesis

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

# clock lines
# An SRAM, or a leaf buffer far from its branch, gets a line of its own from a
# net of the free tree (never one behind a clock gate): a clock buffer beside
# the net's driver, and further repeaters every 40 um at most on the way to
# the pin, because a wire's share of the slew grows with the square of its
# length (on cts-a7 a single buffer drove 121 um to the channel memory, 253.4
# ps of slew at SS against the 60 ps that sign-off allows at typical). The
# net is chosen by its driver's arrival plus the line's estimated delay:
# 38.4 ps, 19.5 ps a repeater and 0.235 ps a micrometre, a least-squares fit
# to the 61 SLVT lines of cts-p5 (13 SRAMs, 48 far-leaf groups, within -10.5
# to +21.5 ps of each). The LVT fit of pass-2 that cts-p5 used put its lines
# a median 20.9 ps and at most 75.7 ps too late. Taking only nets near the
# pin instead left slot-buffer banks 2 and 3 of pass-2 at 830 ps against an
# aim of 713 ps, since no early net lies near.
set line_reach 40.0
set line_share 2

proc line_estimate {arrival distance repeaters} {
  expr {$arrival + 38.4 + 19.5 * $repeaters + 0.235 * $distance}
}

proc line_candidates {nets} {
  set candidates {}
  foreach net $nets {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set inst [$driver getInst]
    lassign [$inst getLocation] x y
    lappend candidates [list $net $inst $x $y [arrival_at $inst Y]]
  }
  return $candidates
}

# A bank channel has no rows below its pocket under the north edge, where the
# banks' clock pins are. A repeater that would fall in a channel stands at the
# channel's nearer end instead.
set channel_keepouts [[odb::dbStringProperty_find [ord::get_db_block] channel_keepouts] getValue]

proc outside_keepouts {x y} {
  global channel_keepouts
  foreach keepout $channel_keepouts {
    lassign $keepout x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set y [expr {$y1 - $y < $y - $y0 ? $y1 + 1.0 : $y0 - 1.0}]
    }
  }
  return [list $x $y]
}

# repeater places
# Returns the repeaters of a line from a driver to a pin (both in um) and the
# line's length. A line into a pocket runs through the channel's mouth, with
# one repeater there and none in the channel. The last repeater of such a
# line, and of an SRAM's, stands beside the pin: on cts-p4 the bank lines'
# last repeaters stood at the mouths, and bank 3's drove 96.7 um into its
# pin with 192 ps of slew at SS. Any other line has its repeaters evenly spaced.
# An SRAM line shorter than the reach gets a repeater beside the pin as well
# once it is longer than 10 um: on cts-p5b path memory 0's single buffer
# drove 36.3 um into its pin with 69.3 ps of slew at SS.
set line_near 10.0

proc line_points {x y pin_x pin_y beside} {
  global line_reach line_near channel_keepouts
  set mouth {}
  foreach keepout $channel_keepouts {
    lassign $keepout x0 y0 x1 y1
    set in_pocket [expr {$pin_x >= $x0 - 1.0 && $pin_x <= $x1 + 1.0 && $pin_y >= $y1}]
    set driver_in_pocket [expr {$x >= $x0 - 1.0 && $x <= $x1 + 1.0 && $y >= $y1}]
    if {$in_pocket && !$driver_in_pocket} {
      set mouth [list [expr {($x0 + $x1) / 2.0}] [expr {$y0 - 1.0}]]
    }
  }
  set points {}
  if {[llength $mouth]} {
    lassign $mouth mouth_x mouth_y
    set leg [expr {abs($mouth_x - $x) + abs($mouth_y - $y)}]
    set length [expr {$leg + abs($pin_x - $mouth_x) + abs($pin_y - $mouth_y)}]
    set pieces [expr {max(1, int(ceil($leg / $line_reach)))}]
    for {set piece 1} {$piece < $pieces} {incr piece} {
      set fraction [expr {double($piece) / $pieces}]
      lappend points [outside_keepouts [expr {$x + $fraction * ($mouth_x - $x)}] [expr {$y + $fraction * ($mouth_y - $y)}]]
    }
    lappend points $mouth [list $pin_x $pin_y]
    return [list $points $length]
  }
  set length [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
  set pieces [expr {int(ceil($length / $line_reach))}]
  if {$pieces <= 1} {
    if {$beside && $length > $line_near} {
      return [list [list [list $pin_x $pin_y]] $length]
    }
    return [list {} $length]
  }
  set last [expr {$beside ? $pieces : $pieces - 1}]
  for {set piece 1} {$piece <= $last} {incr piece} {
    set fraction [expr {double($piece) / $pieces}]
    lappend points [outside_keepouts [expr {$x + $fraction * ($pin_x - $x)}] [expr {$y + $fraction * ($pin_y - $y)}]]
  }
  list $points $length
}

# The limit of lines on one net holds across all steps.
set line_uses {}

# The pins are joined to their nets in the database first and the parasitics
# estimated again before the buffers go in: on estimated parasitics both
# connect_pin and a joined pin stop insert_buffer with EST-0104 (inconsistent
# parasitics state). Each repeater goes in just ahead of the pin, so they are
# inserted from the driver's end on, one round for all lines at a time. A
# repeater that falls on a macro is moved to a row by the legalization below.
proc clock_lines {entries candidates} {
  global clock_buffer line_share line_uses
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set chosen {}
  foreach entry $entries {
    lassign $entry iterms aim
    set iterm [lindex $iterms 0]
    set beside [[[$iterm getInst] getMaster] isBlock]
    set pin_x 0.0
    set pin_y 0.0
    foreach pin $iterms {
      set box [$pin getBBox]
      set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu / [llength $iterms]}]
      set pin_y [expr {$pin_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu / [llength $iterms]}]
    }
    set best ""
    set best_score 0
    foreach candidate $candidates {
      lassign $candidate net inst x y arrival
      if {[dict exists $line_uses [$net getName]] && [dict get $line_uses [$net getName]] >= $line_share} {
        continue
      }
      lassign [line_points [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $pin_x $pin_y $beside] points length
      set score [expr {abs([line_estimate $arrival $length [llength $points]] - $aim) + 0.05 * $length}]
      if {$best eq "" || $score < $best_score} {
        set best $candidate
        set best_score $score
        set best_points $points
        set best_length $length
      }
    }
    if {$best eq ""} {
      error "no clock net is left to feed a line to [[$iterm getInst] getName]"
    }
    lassign $best net inst x y arrival
    dict incr line_uses [$net getName]
    set loads {}
    foreach pin $iterms {
      if {[$pin getNet] ne "NULL"} {
        $pin disconnect
      }
      $pin connect $net
      lappend loads "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    }
    set name [regsub -all {[^A-Za-z0-9_]+} [[$iterm getInst] getName] _]
    set load [lindex $loads 0]
    lappend chosen [list $loads $name $x $y $best_points [line_estimate $arrival $best_length [llength $best_points]]]
    puts [format "%s (%d pins) clocked from %s (arrival %.1f ps, aim %.1f ps, estimate %.1f ps), %.1f um away, %d repeaters" $load \
      [llength $loads] [$net getName] $arrival $aim [line_estimate $arrival $best_length [llength $best_points]] $best_length [llength $best_points]]
  }
  estimate_parasitics -placement
  foreach entry $chosen {
    lassign $entry loads name x y
    insert_buffer -buffer_cell $clock_buffer -load_pins $loads \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name ${name}_clock_buffer -net_name ${name}_clock
  }
  estimate_parasitics -placement
  set round 1
  while {1} {
    set inserted 0
    foreach entry $chosen {
      lassign $entry loads name x y points
      if {$round > [llength $points]} {
        continue
      }
      insert_buffer -buffer_cell $clock_buffer -load_pins $loads \
        -location [lindex $points [expr {$round - 1}]] -buffer_name ${name}_clock_repeater_$round -net_name ${name}_clock_$round
      incr inserted
    }
    if {!$inserted} {
      break
    }
    estimate_parasitics -placement
    incr round
  }
  set errors [lsort -real [lmap entry $chosen {
    lassign $entry loads name x y points estimate
    expr {[get_property [sta::find_pin [string map {\\ {}} [lindex $loads 0]]] arrival_max_rise] - $estimate}
  }]]
  puts [format "clock lines: %d, arrival less estimate %.1f to %.1f ps, median %.1f ps" [llength $errors] \
    [lindex $errors 0] [lindex $errors end] [median $errors]]
}

# far sinks
# On cts-p4, 102 leaf buffers of the register tree stood more than 40 um from
# the driver of their input net, in the pockets under the north edge and in
# the south-west corner, and their 1,538 registers made the latest tail
# (median 522.0 ps late at SS against 491.6 ps for all free registers). A
# register hung directly on a branch net lies as far out at times
# (u_p1_report.truncs[4], 84 um on cts-p5b). Every leaf buffer of the core's
# free tree, and every register of that tree or of the ring's, that stands
# more than 40 um from its driver gets a line, aimed at the median input
# arrival of the core's leaf buffers or at the median arrival of its own
# tree's registers. The ring's leaf buffers keep their nets, because the line
# estimate was fitted on the core's tree only. Lockup latches are left to the
# scan order, which clocks them again. Buffers left without loads, such as
# the tree's long-wire repairs, go.
set leaf_reach 40.0

proc tree_leaves {nets} {
  set leaf_nets {}
  set leaves {}
  foreach net $nets {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set registers 0
    set buffers 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        incr buffers
      } elseif {![string match ICG* [$master getName]] && [$master isSequential] && ![$master isBlock]} {
        incr registers
      }
    }
    if {$registers && !$buffers} {
      dict set leaf_nets [$net getName] 1
      lappend leaves [$driver getInst]
    }
  }
  list $leaf_nets $leaves
}

# Returns the far leaf buffers' inputs and the far registers' clock pins.
proc far_pins {nets leaf_nets} {
  global leaf_reach dbu
  set leaves {}
  set registers {}
  foreach net $nets {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      lassign [$inst getLocation] x y
      if {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu) <= $leaf_reach} {
        continue
      }
      if {[string match BUF* $master]} {
        if {[dict exists $leaf_nets [[[$inst findITerm Y] getNet] getName]]} {
          lappend leaves $iterm
        }
      } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $master] && ![string match DLL* $master]} {
        lappend registers $iterm
      }
    }
  }
  list $leaves $registers
}

proc pin_arrival {iterm} {
  arrival_at [$iterm getInst] [[$iterm getMTerm] getName]
}

# Far sinks lie in groups, up to 20 leaves in one pocket, and on trial
# cts-p5a a line of its own for each leaf took 21 lines from the trunk net
# ahead of the tree's root, which made every register 23 ps later. Up to four
# sinks of one kind within 20 um of each other share a line, and a net feeds
# two lines at most.
set leaf_group 4
set leaf_spread 20.0

proc sink_groups {pins aim} {
  global leaf_group leaf_spread dbu
  set groups {}
  set pending $pins
  while {[llength $pending]} {
    lassign [[[lindex $pending 0] getInst] getLocation] seed_x seed_y
    set group {}
    set rest {}
    foreach pin $pending {
      lassign [[$pin getInst] getLocation] x y
      if {[llength $group] < $leaf_group && (abs($x - $seed_x) + abs($y - $seed_y)) / double($dbu) <= $leaf_spread} {
        lappend group $pin
      } else {
        lappend rest $pin
      }
    }
    lappend groups [list $group $aim]
    set pending $rest
  }
  return $groups
}

proc aim_offsets {groups} {
  set offsets {}
  foreach entry $groups {
    lassign $entry pins aim
    foreach pin $pins {
      lappend offsets [expr {[pin_arrival $pin] - $aim}]
    }
  }
  return $offsets
}

proc offset_range {offsets} {
  format "%+.1f to %+.1f ps, median %+.1f ps" [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] [median $offsets]
}

lassign [tree_walk $ring_root] ring_flops ring_gates ring_nets
set far_groups {}
set old_nets {}
foreach tree {core ring} nets [list $free_nets $ring_nets] flops [list $free_flops $ring_flops] {
  lassign [tree_leaves $nets] leaf_nets leaves
  set leaf_aim [median [lmap leaf $leaves {arrival_at $leaf A}]]
  set register_aim [flop_median $flops]
  lassign [far_pins $nets $leaf_nets] far_leaves far_registers
  if {$tree eq "ring"} {
    set far_leaves {}
  }
  puts [format "far sinks, %s tree: %d of %d leaf buffers (aim %.1f ps) and %d registers (aim %.1f ps) more than %.0f um from their driver" \
    $tree [llength $far_leaves] [llength $leaves] $leaf_aim [llength $far_registers] $register_aim $leaf_reach]
  set groups [concat [sink_groups $far_leaves $leaf_aim] [sink_groups $far_registers $register_aim]]
  if {![llength $groups]} {
    continue
  }
  foreach pin [concat $far_leaves $far_registers] {
    lappend old_nets [$pin getNet]
  }
  puts "far sinks, $tree tree: arrival less aim [offset_range [aim_offsets $groups]] before their lines"
  set candidates {}
  foreach candidate [line_candidates $nets] {
    if {![dict exists $leaf_nets [[lindex $candidate 0] getName]]} {
      lappend candidates $candidate
    }
  }
  clock_lines $groups $candidates
  lappend far_groups {*}$groups
}

set removed 0
while {[llength $old_nets]} {
  set net [lindex $old_nets 0]
  set old_nets [lrange $old_nets 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      incr loads
    }
  }
  set driver [driver_of $net]
  if {$loads || [llength [$net getBTerms]] || $driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set inst [$driver getInst]
  lappend old_nets [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
}
estimate_parasitics -placement
if {[llength $far_groups]} {
  puts "far sinks: arrival less aim [offset_range [aim_offsets $far_groups]] after their lines; $removed buffers left without loads removed"
}

# early far sinks
# A line must not clock its sinks before the sinks around them. On cts-p5
# the lines came out up to 71 ps before their estimate, and a line from the
# tree's root net clocked u_p1_report.truncs[31] 122 ps before the register
# that launches into it, the worst setup path after repair. Every group is
# measured after its line, and a delay buffer goes in front of the group's
# sinks while its earliest sink lies more than the tolerance before the aim.
set delay_buffer BUFx4_ASAP7_75t_L
set leaf_tolerance 12.0
set leaf_delays 0
for {set round 1} {$round <= 6} {incr round} {
  set early {}
  set worst 0.0
  foreach entry $far_groups {
    lassign $entry pins aim
    set gap [expr {$aim - [tcl::mathfunc::min {*}[lmap pin $pins {pin_arrival $pin}]]}]
    set worst [expr {max($worst, $gap)}]
    if {$gap > $leaf_tolerance} {
      lappend early $pins
    }
  }
  puts [format "far sinks, round %d: %d groups more than %.0f ps early, the earliest by %.1f ps" \
    $round [llength $early] $leaf_tolerance $worst]
  if {![llength $early]} {
    break
  }
  foreach pins $early {
    insert_buffer -buffer_cell $delay_buffer -load_pins [lmap pin $pins {pin_name $pin}] \
      -location [location_um [[lindex $pins 0] getInst]] -buffer_name leaf_delay_$leaf_delays -net_name leaf_delay_$leaf_delays
    incr leaf_delays
  }
  estimate_parasitics -placement
}
if {[llength $far_groups]} {
  puts "far sinks: arrival less aim [offset_range [aim_offsets $far_groups]] after $leaf_delays delay buffers"
}
lassign [tree_walk $core_root] free_flops core_gates free_nets
set target [flop_median $free_flops]
puts [format "tree with the far sinks' lines: median clock arrival %.1f ps" $target]

set balance_tolerance 12.0
set gate_flops {}
foreach gate $core_gates {
  set flops [lindex [tree_walk [[$gate findITerm GCLK] getNet]] 0]
  if {[llength $flops]} {
    dict set gate_flops [$gate getName] $flops
  }
}

# early gated branches
# A buffer in front of a gate's clock pin delays its whole branch; one is
# added in each round to every gate whose registers' median lies more than
# the tolerance before the free registers' median, until none does. On
# place-a-6 the branches behind the gates lay 30 to 90 ps early (cts-a6), and
# hold repair fixed the skew between neighbours on the scan hops.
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
set latest 0.0
dict for {name flops} $gate_flops {
  set latest [expr {max($latest, [flop_median $flops] - $target)}]
}
puts [format "gated branches: %d delay buffers, the latest branch %.1f ps after the free registers" $added $latest]

# SRAMs onto the register tree
# Each SRAM gets a clock line aimed at the registers' mean arrival less a
# lead: a read takes about 329 ps of the period at SS with the SDCs' SRAM
# derate (doc/clock_tree.rst), and on cts-a6, where each
# SRAM hung beside its nearest leaf buffer, map 2's SRAM was clocked 190 ps
# after the register that takes its read. The clock-arrival check measures
# from the mean of all registers, which lay about 10 ps above the free
# registers' median on tree p2c, where the aim was taken from that median and
# one path memory ended 55 ps early.
set sram_lead 30.0
set core_flops $free_flops
dict for {name flops} $gate_flops {
  lappend core_flops {*}$flops
}
set register_mean [expr {[tcl::mathop::+ {*}[lmap flop $core_flops {arrival_at $flop CLK}]] / [llength $core_flops]}]
puts [format "registers: %d, mean clock arrival %.1f ps" [llength $core_flops] $register_mean]
set sram_target [expr {$register_mean - $sram_lead}]

# A line's buffer on a net that drives clock gates would make those gates
# later after their branches were balanced, so SRAM lines take other nets.
set sram_candidates {}
foreach candidate [line_candidates $free_nets] {
  set gated 0
  foreach iterm [[lindex $candidate 0] getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gated 1
      break
    }
  }
  if {!$gated} {
    lappend sram_candidates $candidate
  }
}
set entries {}
foreach entry $macro_clocks {
  lassign $entry iterm root_name
  if {$root_name ne [$core_root getName]} {
    error "[[$iterm getInst] getName] was clocked from $root_name, not from the core's clock mux"
  }
  lappend entries [list [list $iterm] $sram_target]
}
clock_lines $entries $sram_candidates

# port registers
# The sign-off's clocks check holds the registers on port paths to 50 ps of
# each other. On cts-p4 they spread over 61.2 ps (mid arrival at SS), the
# earliest being free registers near the tree's centre. In each round a delay
# buffer goes in front of the leaf buffer or gate of every port register more
# than 25 ps before the registers' mean, as for the gated branches. The
# registers are found as the clock-arrival check finds them, by a walk from
# each port through combinational cells.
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

proc mid_arrival {name} {
  set late [corner_arrival $name clk slow max]
  set early [corner_arrival $name clk slow min]
  if {$late eq "" || $early eq ""} {
    return ""
  }
  expr {($late + $early) / 2.0}
}

set port_names {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(clk|cfg_clk|scan_clk|rst_n|cfg_rst_n|test_mode|scan_en|scan_in|scan_out)} [$bterm getName]]} {
    continue
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach name [port_registers $bterm] {
    dict set port_names $name 1
  }
}
set port_tolerance 25.0
set port_delays 0
for {set round 1} {$round <= 4} {incr round} {
  set all {}
  set ports {}
  foreach register [all_registers -clock clk -edge_triggered] {
    set pin [get_pins -of_objects $register -filter "is_clock==1"]
    if {[llength $pin] != 1} {
      continue
    }
    set time [mid_arrival [get_full_name $pin]]
    if {$time eq ""} {
      continue
    }
    lappend all $time
    if {[dict exists $port_names [get_full_name $register]]} {
      lappend ports [list $pin $time]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set times [lmap entry $ports {lindex $entry 1}]
  set drivers {}
  foreach entry $ports {
    lassign $entry pin time
    if {$mean - $time <= $port_tolerance} {
      continue
    }
    set inst [[driver_of [[sta::sta_to_db_pin $pin] getNet]] getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      dict set drivers [$inst getName] A
    } elseif {[string match ICG* $master]} {
      dict set drivers [$inst getName] CLK
    }
  }
  puts [format "port registers, round %d: %d, mid arrival %.1f to %.1f ps at SS, mean of all registers %.1f ps; %d early clock nets" \
    $round [llength $ports] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean [dict size $drivers]]
  if {![dict size $drivers] || $round == 4} {
    break
  }
  dict for {name pin} $drivers {
    set inst [$block findInst $name]
    insert_buffer -buffer_cell $delay_buffer -load_pins [list "$name/$pin"] -location [location_um $inst] \
      -buffer_name port_delay_$port_delays -net_name port_delay_$port_delays
    incr port_delays
  }
  estimate_parasitics -placement
}
puts "port registers: $port_delays delay buffers"

# scan order by clock net
# The chains were stitched by place before the tree existed, so most hops ran
# between registers on different leaves, and hold repair put about 21,000
# buffers on them (tree p2c). Within each run of a chain between lockup
# latches, the registers are regrouped so that those on one clock net follow
# each other, the groups in the order of their mean place along the old chain.
# A hop then crosses between leaves only from one group to the next.
# Repair may have buffered a QN net, so the next scan input can lie behind
# buffers. The hop is then joined to the QN net directly, since a scan input
# needs no drive, and buffers left without loads are removed.
proc scan_successor {net {depth 0}} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {([string match SDFH* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
      return [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list port $bterm]
    }
  }
  if {$depth < 6} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] eq "INPUT" && [string match BUF* [[$inst getMaster] getName]]} {
        set found [scan_successor [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
        if {[llength $found]} {
          return $found
        }
      }
    }
  }
  return {}
}

# A port moved off its net leaves that net with the port's name, and the
# netlist writer then prints the net as the port itself, with two drivers
# (scan_out[2] on cts-p4), so the net is renamed.
proc join_to {kind object net} {
  set old [$object getNet]
  # a scan_out port keeps the buffer that placement gave it, since the last
  # QN net also drives logic (6 ports met logic unbuffered on fin-6)
  if {$kind eq "port" && $old ne "NULL" && [llength [$old getITerms]] == 1} {
    set driver [lindex [$old getITerms] 0]
    set inst [$driver getInst]
    if {[$driver getIoType] eq "OUTPUT" && [string match BUF* [[$inst getMaster] getName]]} {
      set input [$inst findITerm A]
      $input disconnect
      $input connect $net
      return
    }
  }
  $object disconnect
  $object connect $net
  if {$kind eq "port" && $old ne "NULL" && [$old getName] eq [$object getName]} {
    $old rename "[string map {[ _ ] {}} [$object getName]]_logic"
  }
}

proc reorder_run {run input_net} {
  set groups {}
  set index 0
  foreach flop $run {
    set clock [[[$flop findITerm CLK] getNet] getName]
    dict lappend groups $clock [list $flop $index]
    incr index
  }
  set keyed {}
  dict for {clock members} $groups {
    set mean [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / double([llength $members])}]
    lappend keyed [list $mean [lmap member $members {lindex $member 0}]]
  }
  set order {}
  foreach entry [lsort -real -index 0 $keyed] {
    lappend order {*}[lindex $entry 1]
  }
  set previous $input_net
  foreach flop $order {
    join_to pin [$flop findITerm SI] $previous
    set previous [[$flop findITerm QN] getNet]
  }
  list $order $previous [llength $groups]
}

set crossings_before 0
set crossings_after 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set runs {}
  set run {}
  set run_input $net
  while {1} {
    set next [scan_successor $net]
    if {![llength $next]} {
      error "chain $chain breaks after net [$net getName]"
    }
    lassign $next kind object
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$chain\]"} {
        error "chain $chain ends at [$object getName]"
      }
      lappend runs [list $run $run_input $next]
      break
    }
    set inst [$object getInst]
    if {[string match DLL* [[$inst getMaster] getName]]} {
      lappend runs [list $run $run_input $next]
      set run {}
      set net [[$inst findITerm Q] getNet]
      set run_input $net
      continue
    }
    lappend run $inst
    set net [[$inst findITerm QN] getNet]
  }
  foreach entry $runs {
    lassign $entry run run_input successor
    if {![llength $run]} {
      continue
    }
    for {set i 1} {$i < [llength $run]} {incr i} {
      if {[[[lindex $run $i] findITerm CLK] getNet] ne [[[lindex $run [expr {$i - 1}]] findITerm CLK] getNet]} {
        incr crossings_before
      }
    }
    lassign [reorder_run $run $run_input] order new_last groups
    incr crossings_after [expr {$groups - 1}]
    lassign $successor kind object
    join_to $kind $object $new_last
  }
}
set removed 1
set dangling 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "SIGNAL"} {
      continue
    }
    if {[llength [$output getITerms]] == 1 && ![llength [$output getBTerms]]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      incr dangling
    }
  }
}
puts "scan order: hops between clock nets $crossings_before before, $crossings_after after; $dangling unloaded buffers removed"

# lockup latch clocks
# A lockup latch holds the launching register's bit until that register's
# clock falls, so it is clocked from the launching register's tree, by the
# leaf net whose driver stands nearest. On cts-p5 each latch took the leaf
# net of the register that launched into it after the regrouping, wherever
# that lay, and five saw 61.1 to 96.0 ps of clock slew at TT
# (u_sch_compactor.word_data[57]'s latch 109.5 um from its leaf buffer).
# Where a ring register launches into the core the ring's nearest leaf can
# be 90 um away, and the latch is then moved beside its launching register.
proc tree_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      break
    }
  }
  return $net
}

proc launching_register {latch} {
  set net [[$latch findITerm D] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[[$inst getMaster] isSequential]} {
      return $inst
    } else {
      return ""
    }
  }
  return ""
}

proc nearest_leaf {leaves inst} {
  global dbu
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {(abs($x - $leaf_x) + abs($y - $leaf_y)) / double($dbu)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  list $best $best_distance
}

set tree_leaf_buffers {}
foreach root [list $core_root $ring_root] {
  lassign [tree_walk $root] flops gates nets
  dict set tree_leaf_buffers [$root getName] [lindex [tree_leaves $nets] 1]
}
set latches 0
set moved 0
set farthest 0.0
foreach inst [$block getInsts] {
  if {![string match DLL* [[$inst getMaster] getName]]} {
    continue
  }
  set launcher [launching_register $inst]
  set clock_net [expr {$launcher eq "" ? [[$inst findITerm CLK] getNet] : [[$launcher findITerm CLK] getNet]}]
  set root [[tree_root $clock_net] getName]
  if {![dict exists $tree_leaf_buffers $root]} {
    error "lockup latch [$inst getName] is clocked from $root, not from a clock mux"
  }
  lassign [nearest_leaf [dict get $tree_leaf_buffers $root] $inst] leaf distance
  if {$distance > $leaf_reach && $launcher ne ""} {
    $inst setLocation {*}[$launcher getLocation]
    lassign [nearest_leaf [dict get $tree_leaf_buffers $root] $inst] leaf distance
    incr moved
  }
  set clock_pin [$inst findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect [[$leaf findITerm Y] getNet]
  set farthest [expr {max($farthest, $distance)}]
  incr latches
}
estimate_parasitics -placement
puts [format "lockup latches: %d clocked from the nearest leaf of their launching tree, %d moved beside their launching register, the farthest %.1f um from its leaf buffer" \
  $latches $moved $farthest]

# far sinks left
set far_left {}
foreach iterm [clock_sinks] {
  set inst [$iterm getInst]
  set driver [driver_of [$iterm getNet]]
  if {[[$inst getMaster] isBlock] || $driver eq ""} {
    continue
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  lassign [$inst getLocation] x y
  set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
  if {$distance > $leaf_reach} {
    lappend far_left [list [pin_name $iterm] $distance]
  }
}
puts [format "far sinks left: %d registers, latches and gates more than %.0f um from their driver" [llength $far_left] $leaf_reach]
foreach entry [lrange [lsort -real -decreasing -index 1 $far_left] 0 4] {
  puts [format "  %.1f um %s" [lindex $entry 1] [lindex $entry 0]]
}

# ring tree
# In shift mode scan_clk drives the ring's tree and the core's through their
# clock muxes. The ring's 315 registers sat about 550 ps before the core's
# at SS (cts-a6), so the functional paths between ring and core missed hold by up
# to 235 ps at FF in that mode. In functional mode cfg_clk is asynchronous to
# clk, and the ring's port budgets follow its tree, so a later ring tree costs
# nothing there. Buffers go between the ring's clock mux and its tree until
# the ring's median scan_clk arrival at FF is within the tolerance of the
# mean of all core registers. This is the last step that moves a clock: on
# cts-p5, balanced at SS before the SRAM lines, port registers and scan
# order, the ring's median ended 43 ps before the core's at FF, where
# shift-mode hold is judged.
set core_times [register_arrivals clk scan_clk fast]
set core_mean [mean $core_times]
set ring_before [median [register_arrivals cfg_clk scan_clk fast]]
set ring_median $ring_before
set ring_delays 0
while {$core_mean - $ring_median > $balance_tolerance && $ring_delays < 80} {
  set loads [input_pins $ring_root]
  set mux [[ord::get_db_block] findInst u_ring_clock_mux.u_mux]
  insert_buffer -buffer_cell $delay_buffer -load_pins $loads -location [location_um $mux] \
    -buffer_name ring_delay_$ring_delays -net_name ring_delay_$ring_delays
  incr ring_delays
  if {$ring_delays % 4 == 0} {
    estimate_parasitics -placement
  }
  set ring_median [median [register_arrivals cfg_clk scan_clk fast]]
}
estimate_parasitics -placement
set ring_median [median [register_arrivals cfg_clk scan_clk fast]]
puts [format "ring tree: median scan_clk arrival at FF %.1f ps before, %.1f ps after %d delay buffers; core registers' mean %.1f ps, median %.1f ps" \
  $ring_before $ring_median $ring_delays $core_mean [median $core_times]]

# legalization
detailed_placement
check_muxes "legalization after the tree"
estimate_parasitics -placement

# The tree can be judged before repair, which takes most of the stage.
write_db $::env(BUILD_DIR)/4_1_tree.odb
puts "tree before repair"
report_stage
