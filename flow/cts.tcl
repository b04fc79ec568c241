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
proc line_points {x y pin_x pin_y beside} {
  global line_reach channel_keepouts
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
    return [list {} $length]
  }
  set last [expr {$beside ? $pieces : $pieces - 1}]
  for {set piece 1} {$piece <= $last} {incr piece} {
    set fraction [expr {double($piece) / $pieces}]
    lappend points [outside_keepouts [expr {$x + $fraction * ($pin_x - $x)}] [expr {$y + $fraction * ($pin_y - $y)}]]
  }
  list $points $length
}

# The pins are joined to their nets in the database first and the parasitics
# estimated again before the buffers go in: on estimated parasitics both
# connect_pin and a joined pin stop insert_buffer with EST-0104 (inconsistent
# parasitics state). Each repeater goes in just ahead of the pin, so they are
# inserted from the driver's end on, one round for all lines at a time. A
# repeater that falls on a macro is moved to a row by the legalization below.
proc clock_lines {entries candidates} {
  global clock_buffer line_share
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set chosen {}
  set uses {}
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
      if {[dict exists $uses [$net getName]] && [dict get $uses [$net getName]] >= $line_share} {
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
    lassign $best net inst x y arrival
    dict incr uses [$net getName]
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

# far leaves
# On cts-p4, 102 leaf buffers of the register tree stood more than 40 um from
# the driver of their input net, in the pockets under the north edge and in
# the south-west corner, and their 1,538 registers made the latest tail
# (median 522.0 ps late at SS against 491.6 ps for all free registers). Each
# such leaf gets a line of its own, aimed at the leaves' median input arrival.
# Buffers left without loads, such as the tree's long-wire repairs, go.
set leaf_reach 40.0
set leaf_nets {}
set leaves {}
foreach net $free_nets {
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
    } elseif {![string match ICG* [$master getName]] && [$master isSequential]} {
      incr registers
    }
  }
  if {$registers && !$buffers} {
    dict set leaf_nets [$net getName] 1
    lappend leaves [$driver getInst]
  }
}
set leaf_aim [median [lmap leaf $leaves {arrival_at $leaf A}]]
set far_leaves {}
set old_nets {}
foreach leaf $leaves {
  set input [[$leaf findITerm A] getNet]
  set parent [[driver_of $input] getInst]
  lassign [$parent getLocation] parent_x parent_y
  lassign [$leaf getLocation] x y
  if {(abs($x - $parent_x) + abs($y - $parent_y)) / double($dbu) > $leaf_reach} {
    lappend far_leaves $leaf
    lappend old_nets $input
  }
}
set far_before [lmap leaf $far_leaves {arrival_at $leaf A}]
puts [format "far leaves: %d of %d leaf buffers more than %.0f um from their driver, aim %.1f ps" \
  [llength $far_leaves] [llength $leaves] $leaf_reach $leaf_aim]

# Far leaves lie in groups, up to 20 in one pocket, and on trial cts-p5a a
# line of its own for each took 21 lines from the trunk net ahead of the
# tree's root, which made every register 23 ps later. Up to four leaves
# within 20 um of each other share a line, and a net feeds two lines at most.
set leaf_group 4
set leaf_spread 20.0
set far_groups {}
set pending $far_leaves
while {[llength $pending]} {
  set seed [lindex $pending 0]
  lassign [$seed getLocation] seed_x seed_y
  set group {}
  set rest {}
  foreach leaf $pending {
    lassign [$leaf getLocation] x y
    if {[llength $group] < $leaf_group && (abs($x - $seed_x) + abs($y - $seed_y)) / double($dbu) <= $leaf_spread} {
      lappend group [$leaf findITerm A]
    } else {
      lappend rest $leaf
    }
  }
  lappend far_groups [list $group $leaf_aim]
  set pending $rest
}
if {[llength $far_before]} {
  puts [format "far leaves: input arrival %.1f to %.1f ps, median %.1f ps before their lines" \
    [tcl::mathfunc::min {*}$far_before] [tcl::mathfunc::max {*}$far_before] [median $far_before]]
}
set candidates {}
foreach candidate [line_candidates $free_nets] {
  if {![dict exists $leaf_nets [[lindex $candidate 0] getName]]} {
    lappend candidates $candidate
  }
}
clock_lines $far_groups $candidates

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
set far_after [lmap leaf $far_leaves {arrival_at $leaf A}]
if {[llength $far_after]} {
  puts [format "far leaves: input arrival %.1f to %.1f ps, median %.1f ps after their lines; %d buffers left without loads removed" \
    [tcl::mathfunc::min {*}$far_after] [tcl::mathfunc::max {*}$far_after] [median $far_after] $removed]
}

# early far leaves
# A line must not clock its leaves before the leaves around them. On cts-p5
# the lines came out up to 71 ps before their estimate, and a line from the
# tree's root net clocked u_p1_report.truncs[31] 122 ps before the register
# that launches into it, the worst setup path after repair. Every group is
# measured after its line, and a delay buffer goes in front of the group's
# leaves while its earliest leaf lies more than the tolerance before the aim.
set delay_buffer BUFx4_ASAP7_75t_L
set leaf_tolerance 12.0
set leaf_delays 0
for {set round 1} {$round <= 6} {incr round} {
  set early {}
  set worst 0.0
  foreach entry $far_groups {
    set pins [lindex $entry 0]
    set gap [expr {$leaf_aim - [tcl::mathfunc::min {*}[lmap pin $pins {arrival_at [$pin getInst] A}]]}]
    set worst [expr {max($worst, $gap)}]
    if {$gap > $leaf_tolerance} {
      lappend early $pins
    }
  }
  puts [format "far leaves, round %d: %d groups more than %.0f ps early, the earliest by %.1f ps" \
    $round [llength $early] $leaf_tolerance $worst]
  if {![llength $early]} {
    break
  }
  foreach pins $early {
    set leaf [[lindex $pins 0] getInst]
    insert_buffer -buffer_cell $delay_buffer -load_pins [lmap pin $pins {string cat [[$pin getInst] getName] /A}] \
      -location [location_um $leaf] -buffer_name leaf_delay_$leaf_delays -net_name leaf_delay_$leaf_delays
    incr leaf_delays
  }
  estimate_parasitics -placement
}
set far_after [lmap leaf $far_leaves {arrival_at $leaf A}]
if {[llength $far_after]} {
  puts [format "far leaves: input arrival %.1f to %.1f ps, median %.1f ps after %d delay buffers" \
    [tcl::mathfunc::min {*}$far_after] [tcl::mathfunc::max {*}$far_after] [median $far_after] $leaf_delays]
}
lassign [tree_walk $core_root] free_flops core_gates free_nets
set target [flop_median $free_flops]
puts [format "tree with the far leaves' lines: median clock arrival %.1f ps" $target]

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
# Each SRAM gets a clock line aimed at the registers' mean arrival less a
# lead: a read takes about 240 ps of the period, and on cts-a6, where each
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
set entries {}
foreach entry $macro_clocks {
  lassign $entry iterm root_name
  if {$root_name ne [$core_root getName]} {
    error "[[$iterm getInst] getName] was clocked from $root_name, not from the core's clock mux"
  }
  lappend entries [list [list $iterm] $sram_target]
}
clock_lines $entries [line_candidates $free_nets]
foreach entry $macro_clocks {
  set macro [[lindex $entry 0] getInst]
  set pin [sta::find_pin [string map {\\ {}} "[$macro getName]/clk"]]
  puts [format "%s clock arrival %.1f ps (aim %.1f ps), slew %.1f ps" [$macro getName] [arrival_at $macro clk] $sram_target \
    [get_property $pin slew_max]]
}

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
  set late [corner_arrival $name slow max]
  set early [corner_arrival $name slow min]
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
    if {$kind eq "pin"} {
      set clock_pin [[$object getInst] findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect [[[lindex $order end] findITerm CLK] getNet]
    }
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

# legalization
detailed_placement
check_muxes "legalization after the tree"
estimate_parasitics -placement

# The tree can be judged before repair, which takes most of the stage.
write_db $::env(BUILD_DIR)/4_1_tree.odb
if {[info exists ::env(CTS_STOP_AFTER_TREE)]} {
  foreach clock {clk cfg_clk} {
    report_tree_corners $clock
  }
  report_clock_slew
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
foreach clock {clk cfg_clk} {
  report_tree_corners $clock
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# electrical repair after the tree
# The tree and the moved clock gates leave long nets to gate enables: on tree
# p2c an OAI21x1 drove 240 um to a clock gate of the ingress descriptors, with
# 677 ps of slew, and it was the worst setup path.
repair_design -slew_margin 20 -cap_margin 20

# timing repair at both corners
# The hold margin covers the difference between placement estimates and
# extracted wires at FF, and the 4 to 6 ps that hold loses when the block is
# timed flat at the top, which the sign-off command's notes on closing (asap7)
# report. This block's own difference is measured in the ECO stage.
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 15 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

check_muxes "repair after the tree"
write_db $::env(BUILD_DIR)/4_cts.odb

# results
foreach clock {clk cfg_clk} {
  report_tree_corners $clock
}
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
