# Hold and slew are repaired on the extracted wires of the Vt ECO's
# database with new and resized cells. Setup is left to the Vt ECO before it,
# whose swaps keep every wire. ECO_STEP = repair writes 5_4_hold_repaired.odb
# with the guides of the touched nets, ECO_STEP = route routes the design
# again from its guides and writes 5_4_hold.odb. ECO_HOLD_ROUNDS = 0, or a
# repair that changes no cell, passes the database through.
# The route step removes every signal wire first. A detailed route in a
# session of its own routes every net from its guides anyway, and on a
# database where only the repaired nets had lost their wires it stopped:
# probe eco-gcd (scripts/eco_route_probe.sh, on the flow's example design
# gcd) found unrouted pins on untouched nets and ended in a segmentation
# fault, and on pass-5 the same kind of route counted 3.5 million
# violations in its first pass and was killed at 39.9 GB (eco-p5-3). With
# every wire removed first, the probe's route ended with no violation. The
# route step therefore costs a whole detailed route.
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
set rounds [env_or ECO_HOLD_ROUNDS 1]
if {$rounds ni {0 1}} {
  error "ECO_HOLD_ROUNDS is 0 or 1, not '$rounds'"
}
set hold_margin [env_or ECO_HOLD_MARGIN 10]
set end_iteration [env_or DRT_END_ITERATION 64]
set route_dirty [env_or ROUTE_DIRTY 0]
file mkdir $::env(BUILD_DIR)/reports
# written by a repair that changed no cell
set unchanged_flag $::env(BUILD_DIR)/5_4_hold_repaired.unchanged

# route step
if {$step eq "route"} {
  read_db $::env(BUILD_DIR)/5_4_hold_repaired.odb
  if {!$rounds || [file exists $unchanged_flag]} {
    puts "no hold ECO route: [expr {$rounds ? {the repair changed no cell} : {ECO_HOLD_ROUNDS = 0}}]"
    write_db $::env(BUILD_DIR)/5_4_hold.odb
    exit
  }
  set_routing_layers -signal M2-[lindex $signal_layers 1] -clock M4-[lindex $signal_layers 1]
  set block [ord::get_db_block]
  set report $::env(BUILD_DIR)/reports/eco_hold_drc.rpt
  set destroyed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "hold ECO: $destroyed signal wires removed, every net routed from its guides"

  file delete $report
  detailed_route -droute_end_iter $end_iteration -output_drc $report -verbose 1
  if {![design_is_routed]} {
    if {!$route_dirty} {
      error "the hold ECO's route left nets unrouted"
    }
    puts "MISS: the hold ECO's route left nets unrouted, carried on (ROUTE_DIRTY = 1)"
  }
  if {![file exists $report]} {
    error "the hold ECO's route wrote no violation report"
  }
  set channel [open $report]
  set markers [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  puts "router violations after the hold ECO: $markers"
  write_db $::env(BUILD_DIR)/5_4_hold.odb
  if {$markers} {
    if {!$route_dirty} {
      error "the hold ECO's route leaves $markers violations, see $report"
    }
    puts "MISS: the hold ECO's route leaves $markers violations, carried on (ROUTE_DIRTY = 1)"
  }
  exit
}

# repair step
file delete $unchanged_flag
read_db $::env(BUILD_DIR)/5_3_eco.odb
if {!$rounds} {
  puts "no hold ECO (ECO_HOLD_ROUNDS = 0)"
  write_db $::env(BUILD_DIR)/5_4_hold_repaired.odb
  exit
}
source $::env(FLOW_DIR)/corners.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set_routing_layers -signal M2-[lindex $signal_layers 1] -clock M4-[lindex $signal_layers 1]

# The incremental route of the new nets sees the global route's reductions.
set channel [open $::env(FLOW_DIR)/global_route.tcl]
set script [read $channel]
close $channel
set reductions [regexp -all -inline -line {^set_global_routing_layer_adjustment \S+ \S+$} $script]
if {[llength $reductions] == 0} {
  error "no layer reductions in $::env(FLOW_DIR)/global_route.tcl"
}
foreach line $reductions {
  eval $line
}

set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

proc report_state {label} {
  puts $label
  foreach corner {slow fast} {
    puts "corner $corner"
    report_checks -path_delay max -scenes $corner -format slack_only -digits 1
    report_checks -path_delay min -scenes $corner -format slack_only -digits 1
  }
  report_tns -digits 1
  set count 0
  foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    incr count
  }
  puts "hold endpoints below zero at FF: $count"
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# The resizer estimates the nets that its repairs add from the placement,
# and the extracted parasitics stand for every other net.
estimate_parasitics -placement
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/5_4_hold_in.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BUILD_DIR)/5_4_hold_in.spef
}
report_state "hold ECO: before repair"

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Slew and capacitance keep a margin of 10%, because a repaired net's new
# wire is only estimated here. Hold repair keeps setup as it is.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -verbose

# Only new and resized cells move in legalization.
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

# The incremental global route gives guides to every net on a new, resized
# or moved cell.
set changed [dict create]
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
puts "hold ECO: $added cells added, [dict size $changed] nets on new, resized or moved cells"
global_route -end_incremental
if {![dict size $changed]} {
  set channel [open $unchanged_flag w]
  puts $channel "the hold ECO's repair changed no cell"
  close $channel
  puts "hold ECO: no cell changed, the route step passes the database through"
}
write_guides $::env(BUILD_DIR)/route_hold.guide
write_db $::env(BUILD_DIR)/5_4_hold_repaired.odb

# timing of the repaired netlist, the new wires estimated from the placement
report_state "hold ECO: after repair, before the route"
