# The ECO on the routed database runs in two sessions, so that the router
# does not share the machine's memory with the timer and both corners'
# parasitics: on route-pass5 the first version, one session, reached 45.9 GB
# in its route's first pass and was killed (eco-p5-2).
# ECO_STEP = repair reads 5_2_route.odb, repairs on extracted parasitics,
# legalizes, removes the wires of the touched nets, routes them globally and
# writes 5_3_eco_repaired.odb with the guides.
# ECO_STEP = route reads that database, routes the touched nets in detail and
# writes 5_3_eco.odb; the finish stage reports its timing.
# Knobs, from the environment:
# ECO_ROUNDS is 1 for a repair round (the default) or 0, which passes the
# routed database through both steps unchanged.
# ECO_SETUP_ITERATIONS bounds the setup repair, as in the clock-tree stage.
# ECO_COMPARE_ESTIMATES = 1 times the worst hold endpoints on the placement
# and global-route estimates and on the extracted wires (repair step).
# DRT_END_ITERATION and ROUTE_DIRTY act as in the detailed-route stage.
# ECO_MODE = route repairs with new and resized cells and routes every net
# again; ECO_MODE = vt (the flow's default, flow/back.mk) repairs setup by
# swapping cells for their faster threshold-voltage flavor alone, which keeps
# each cell's footprint and pins. The repair step only lists the swaps, and
# the route step applies them to the routed database in a session without the
# timer or the global router, so the routed wires stay as they are. On route-pass5 the
# route mode's repairs did not survive the new wires (eco-p5-4).
source $::env(FLOW_DIR)/settings.tcl
set step $::env(ECO_STEP)
if {$step ni {repair route}} {
  error "ECO_STEP is repair or route, not '$step'"
}
proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set rounds [env_or ECO_ROUNDS 1]
set setup_iterations [env_or ECO_SETUP_ITERATIONS 600]
set compare_estimates [env_or ECO_COMPARE_ESTIMATES 0]
set end_iteration [env_or DRT_END_ITERATION 64]
set route_dirty [env_or ROUTE_DIRTY 0]
set mode [env_or ECO_MODE route]
if {$mode ni {route vt}} {
  error "ECO_MODE is route or vt, not '$mode'"
}
if {$rounds ni {0 1}} {
  error "ECO_ROUNDS is 0 or 1, not '$rounds': a further round is a further run of both steps"
}
file mkdir $::env(BUILD_DIR)/reports

# route step
# The router needs neither the timer nor the parasitics.
if {$step eq "route" && $rounds && $mode eq "vt"} {
  # Swaps made in the repair session with the global router's incremental
  # state open left 1,914 nets without complete wires (eco-m3-2), so they are
  # made here on the routed database by odb alone.
  read_db $::env(BUILD_DIR)/5_2_route.odb
  set db [ord::get_db]
  set block [ord::get_db_block]
  set channel [open $::env(BUILD_DIR)/eco_swaps.txt]
  set swapped 0
  foreach line [split [string trim [read $channel]] "\n"] {
    if {$line eq ""} {
      continue
    }
    lassign $line name old_name new_name
    set inst [$block findInst $name]
    set new_master [$db findMaster $new_name]
    if {$inst eq "NULL" || $new_master eq "NULL" || [[$inst getMaster] getName] ne $old_name} {
      error "the swap list does not fit the routed database: $line"
    }
    $inst swapMaster $new_master
    incr swapped
  }
  close $channel
  puts "eco: $swapped cells swapped on the routed database"
  write_db $::env(BUILD_DIR)/5_3_eco.odb
  exit
}
if {$step eq "route"} {
  read_db $::env(BUILD_DIR)/5_3_eco_repaired.odb
  if {!$rounds} {
    puts "the ECO routed nothing (ECO_ROUNDS = 0), so the routed database keeps its own wires and violations"
    write_db $::env(BUILD_DIR)/5_3_eco.odb
    exit
  }
  set_routing_layers -signal M2-[lindex $signal_layers 1] -clock M4-[lindex $signal_layers 1]
  # Every signal wire is removed and each net is routed again from its
  # guides. With the untouched nets' wires kept, the router's first pass on
  # route-pass5's repaired database counted 3,512,381 violations at 20%
  # (the full route: 20,377) and was killed at 39.9 GB (eco-p5-3).
  set destroyed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco: $destroyed signal wires removed, every net routed from its guides"
  file delete $::env(BUILD_DIR)/reports/eco_drc.rpt
  detailed_route \
    -droute_end_iter $end_iteration \
    -output_drc $::env(BUILD_DIR)/reports/eco_drc.rpt \
    -verbose 1
  set unrouted [expr {![design_is_routed]}]
  if {$unrouted} {
    if {!$route_dirty} {
      error "the ECO's route left nets unrouted"
    }
    puts "MISS: the ECO's route left nets unrouted, carried on (ROUTE_DIRTY = 1)"
  }
  if {![file exists $::env(BUILD_DIR)/reports/eco_drc.rpt]} {
    error "the ECO's route wrote no violation report"
  }
  set channel [open $::env(BUILD_DIR)/reports/eco_drc.rpt]
  set markers [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  puts "router violations after the ECO: $markers"
  write_db $::env(BUILD_DIR)/5_3_eco.odb
  if {$markers} {
    if {!$route_dirty} {
      error "the ECO's route leaves $markers violations, see $::env(BUILD_DIR)/reports/eco_drc.rpt"
    }
    puts "MISS: the ECO's route leaves $markers violations, carried on (ROUTE_DIRTY = 1)"
  }
  exit
}

# repair step
read_db $::env(BUILD_DIR)/5_2_route.odb
if {!$rounds} {
  puts "no repair (ECO_ROUNDS = 0)"
  write_db $::env(BUILD_DIR)/5_3_eco_repaired.odb
  exit
}
source $::env(FLOW_DIR)/corners.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set_routing_layers -signal M2-[lindex $signal_layers 1] -clock M4-[lindex $signal_layers 1]
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# parasitics of the routed wires, the same for both corners as in the finish
# stage (ASAP7 has one set of extraction rules)
proc read_extracted {} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(BUILD_DIR)/5_3_eco_in.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(BUILD_DIR)/5_3_eco_in.spef
  }
}

proc report_state {label} {
  puts "$label"
  foreach corner {slow fast} {
    puts "corner $corner"
    report_checks -path_delay max -scenes $corner -format slack_only -digits 1
    report_checks -path_delay min -scenes $corner -format slack_only -digits 1
  }
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Every instance's master and place, so that the nets of new, resized and
# moved cells can be found after the repairs.
proc placement_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $snapshot
}

# hold estimate against extraction
# The clock-tree stage repairs hold on placement estimates and the global-route
# stage on global-route estimates, each with a margin. With
# ECO_COMPARE_ESTIMATES = 1 the worst 500 hold endpoints at FF are timed on
# each estimate and again on the extracted wires, and the differences are
# printed, so that the margins can be taken from this block (route-pass5:
# runs/pass-5.rst). An estimate that cannot be made here is printed as a miss.
proc hold_slacks {} {
  set slacks [dict create]
  foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 500 -endpoint_path_count 1] {
    dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $slacks
}
if {$compare_estimates} {
  set estimates [dict create]
  # The placement estimate comes last: the resizer keeps the source of the
  # last estimate for the nets that its repairs add, and with the global
  # route's it builds their trees from routes restored from the database's
  # guides, which on route-pass5 stopped repair_design with RSZ-0074 (a route
  # to 5 of 6 pins).
  foreach source {global_routing placement} {
    if {[catch {estimate_parasitics -$source} message]} {
      puts "MISS: no $source estimate of hold on the routed database: $message"
      continue
    }
    dict set estimates $source [hold_slacks]
  }
  read_extracted
  dict for {source estimated} $estimates {
    set differences {}
    dict for {pin slack} $estimated {
      set path [lindex [find_timing_paths -path_delay min -scenes fast -to [sta::find_pin $pin] -endpoint_path_count 1] 0]
      if {$path ne ""} {
        lappend differences [expr {[get_property $path slack] - $slack}]
      }
    }
    if {[llength $differences]} {
      set sorted [lsort -real $differences]
      set count [llength $sorted]
      puts [format "hold at FF, extracted less %s estimate, worst %d endpoints: min %.1f ps, 5%% %.1f ps, median %.1f ps, max %.1f ps" \
        $source $count [lindex $sorted 0] [lindex $sorted [expr {$count / 20}]] [lindex $sorted [expr {$count / 2}]] \
        [lindex $sorted end]]
    }
  }
} else {
  # The resizer takes the placement estimate for the nets that its repairs
  # add (see above); the extracted parasitics stand for the others.
  estimate_parasitics -placement
}

read_extracted
report_state "eco: before repair"
set before [placement_snapshot]

# threshold-voltage swaps alone
# Every swap must keep the cell's footprint and place, which is checked, so
# that the routed wires still fit; hold is not repaired in this mode.
# The global router's callback on each swap stopped the first run on
# route-m3 with a segmentation fault in GlobalRouter::addDirtyNet, the router
# not having been started (eco-m3-1), so its incremental state is opened
# around the repair. This session's database is not kept: the swaps go to
# eco_swaps.txt for the route step.
if {$mode eq "vt"} {
  global_route -start_incremental
  repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations $setup_iterations \
    -sequence vt_swap -skip_buffer_removal -verbose
  set swapped 0
  set swaps {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      error "the Vt repair added [$inst getName]"
    }
    lassign [dict get $before $name] master x y
    if {[list $x $y] ne [$inst getLocation]} {
      error "the Vt repair moved $name"
    }
    if {$master ne [[$inst getMaster] getName]} {
      set old_master [[ord::get_db] findMaster $master]
      if {[$old_master getWidth] != [[$inst getMaster] getWidth] || [$old_master getHeight] != [[$inst getMaster] getHeight]} {
        error "the Vt repair changed the footprint of $name ($master to [[$inst getMaster] getName])"
      }
      lappend swaps [list $name $master [[$inst getMaster] getName]]
      incr swapped
    }
  }
  if {[llength [$block getInsts]] != [dict size $before]} {
    error "the Vt repair removed cells"
  }
  puts "eco: $swapped cells swapped to a faster threshold voltage, no cell added, moved or resized"
  report_state "eco: after the Vt repair, on the same wires"
  set channel [open $::env(BUILD_DIR)/eco_swaps.txt w]
  foreach swap $swaps {
    puts $channel $swap
  }
  close $channel
  write_db $::env(BUILD_DIR)/5_3_eco_repaired.odb
  exit
}

# Global routing is rebuilt for the incremental route of the changed nets.
global_route -start_incremental

# port buffers
# The placement stage buffers every signal port that meets logic (electrical:
# port_buffers in the sign-off). A later repair can remove such a buffer, so
# the rule is applied again here. The repairs below size any new buffer.
set port_buffer_master BUFx4_ASAP7_75t_L
set dbu [$block getDbUnitsPerMicron]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {$name in {clk cfg_clk}} {
    continue
  }
  set pins {}
  set bare 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  set box [$bterm getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  if {[$bterm getIoType] eq "INPUT"} {
    insert_buffer -buffer_cell $port_buffer_master -load_pins $pins -location $location -buffer_name port_buffer
  } else {
    insert_buffer -buffer_cell $port_buffer_master -load_pins [list $name] -location $location -buffer_name port_buffer
  }
  incr port_buffers
}
puts "eco: $port_buffers port buffers inserted"

# Margins of zero: the parasitics are the extracted ones. Hold keeps 5 ps
# for the difference between the flow's timing and the sign-off's.
# Buffer removal is left out, as in the repair on global-route parasitics
# (flow/route_repair.tcl), where an undone removal broke the router's
# incremental state.
repair_design -slew_margin 0 -cap_margin 0
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations $setup_iterations \
  -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 5 -verbose

# Only new and resized cells move in legalization: the others are locked
# around it and placed again after it.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The wires of every net on a new, resized or moved cell are removed, and
# the incremental route draws them again.
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
set destroyed 0
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: [dict size $changed] nets on changed cells, $destroyed wires removed"
global_route -end_incremental
write_guides $::env(BUILD_DIR)/route_eco.guide
write_db $::env(BUILD_DIR)/5_3_eco_repaired.odb

# timing of the repaired netlist, new wires estimated from the placement
report_state "eco: after repair, before the route"
