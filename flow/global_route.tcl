source $::env(FLOW_DIR)/settings.tcl
read_db $::env(BUILD_DIR)/4_cts.odb
source $::env(FLOW_DIR)/corners.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/clock_report.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# routing resources
# M2 carries the cells' pin access and a via-stack pad at every rail and
# strap crossing, so it gets the largest reduction. M4 holds the SRAM pins,
# which crowd the channels between the banks and between the maps.
# The vertical M3, M5 and M7 keep most of their tracks: since the grid's via
# stacks are two cuts wide (flow/grid.tcl) no supply pad closes them, and on
# pass-2's placed database halving their reductions (from 0.30, 0.20 and
# 0.20) took the overflow after 5 passes from 463 to 86, with M5 and M7 still
# 17% and 6% used (runs/pass-2.rst).
# The first global route of place-a-4's tree overflowed by 17,917, all but
# 3,255 of it horizontal (M4 6,084, M6 6,597) while M5 and M7 were half and
# a fifth used, so the horizontal M4 and M6 give up less of their tracks.
set_routing_layers -signal M2-[lindex $signal_layers 1] -clock M4-[lindex $signal_layers 1]
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10

# M6 over map 3
# The words of maps 0 to 2 cross the maps on M5 to M7 (doc/floorplan.rst,
# Placement), and M6 is the only horizontal signal layer above a macro, so
# all of them run east over map 3 at the height of the maps' pins. The
# detailed route of pass-5 (route-pass5) left 532 of its 535 violations over
# map 3, M6 signals against the M6 pads of the memory grid's via stacks, in
# the 10 um bins whose guides used 0.83 to 0.89 of M6, while every clean bin
# used at most 0.81 (make guide-usage). A further 0.15 off M6 over map 3
# (0.89 x 0.85 = 0.76) spreads those words over the macro's height and north
# of it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set map_3 [$block findInst {g_map\[3\].u_map_builder.map_memory.u_macro}]
if {$map_3 eq "NULL"} {
  error "no map 3 macro for the M6 reduction"
}
set box [$map_3 getBBox]
set_global_routing_region_adjustment [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}] \
  -layer M6 -adjustment 0.15

# M6 over map 2 in revision B
# Revision B's detailed route of pass-6 (route-6b) left 43 of its 98
# violations on M6 and V5 over map 2, at y 16 to 18 um: the maps' words
# (g_map[0] to g_map[2] map_data) and the UL-SCH compactor's selected map
# words against the M6 pads of the memory grid's via stacks, the markers that
# route-pass5 left over revision A's map 3. Over map 2, revision B's bins
# used 0.60 to 0.80 of M6, no more than its clean bins, so the crowding lies
# inside a bin, at the height of the maps' pins, as over map 3. The same
# further 0.15 spreads those words over map 2's height. Revision A's routes
# were clean over map 2 (route-6), and its global route is left as it was.
if {$::env(REVISION) eq "b"} {
  set map_2 [$block findInst {g_map\[2\].u_map_builder.map_memory.u_macro}]
  if {$map_2 eq "NULL"} {
    error "no map 2 macro for the M6 reduction"
  }
  set box [$map_2 getBBox]
  set_global_routing_region_adjustment [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}] \
    -layer M6 -adjustment 0.15
}

# global route
# Overflow stops the flow at the end of this stage, because detailed routing
# of an overflowing design does not converge. The router runs on with
# congestion so that the database and the congestion map can be read.
# An incremental route prints no congestion table. It writes its congestion
# report only where overflow remains, so the markers in that file are
# counted instead.
proc routed_overflow {report args} {
  file delete $report
  utl::teeStringBegin
  global_route -congestion_report_file $report {*}$args
  set text [utl::teeStringEnd]
  if {[regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $text -> overflow]} {
    return $overflow
  }
  if {[lsearch $args -end_incremental] < 0} {
    error "no total overflow in the router's report"
  }
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report]
  set markers [regexp -all {<item>} [read $channel]]
  close $channel
  return [expr {max($markers, 1)}]
}

# Knobs, all from the environment:
# GRT_CONGESTION_ITERATIONS bounds the router's extra passes (default 50).
# At about 266,000 cells each pass takes some six minutes while overflow
# stays in the thousands, so a run to judge a change uses fewer.
# ROUTE_REPAIR = 0 leaves out the repairs on global-route parasitics, for a
# first pass to GDS whose timing is repaired later by ECO.
# ROUTE_DIRTY = 1 carries on past overflow: the guides and the database are
# written, the overflow is printed as a miss, and detailed routing and the
# sign-off's checks then give their own verdicts.
proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
# GRT_CRITICAL_NETS is the share of nets, by worst slack on placement
# parasitics, that the router keeps off detours while it removes overflow
# (global_route -critical_nets_percentage); 0 leaves it out.
# GRT_RESISTANCE_AWARE = 1 lets the router put those nets on the layers of
# lower resistance.
# On pass-4 the router reached zero overflow only by detouring some
# thousands of nets, and setup on global-route parasitics fell from -18.1 ps
# after the tree to -695.3 ps (grt-p4, runs/pass-4.rst).
set congestion_iterations [env_or GRT_CONGESTION_ITERATIONS 50]
set route_repair [env_or ROUTE_REPAIR 1]
set route_dirty [env_or ROUTE_DIRTY 0]
set critical_nets [env_or GRT_CRITICAL_NETS 0]
set resistance_aware [env_or GRT_RESISTANCE_AWARE 0]

set route_args [list -congestion_iterations $congestion_iterations -allow_congestion -verbose]
if {$critical_nets > 0} {
  # the router ranks nets by the slack that timing gives at this point
  estimate_parasitics -placement
  lappend route_args -critical_nets_percentage $critical_nets
}
if {$resistance_aware} {
  lappend route_args -resistance_aware
}
puts "global_route $route_args"

file mkdir $::env(BUILD_DIR)/reports
pin_access
set overflow [routed_overflow $::env(BUILD_DIR)/reports/congestion.rpt {*}$route_args]
puts "global route overflow: $overflow"

estimate_parasitics -global_routing
puts "after global route"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# repair on global-route parasitics
# The route is saved first: on grt-p4-td the router stopped inside
# repair_design (GRT-0183, heap underflow in 3D maze routing) after 80
# minutes, and the database with the guides is a valid input for detailed
# routing on its own.
if {$route_repair} {
  write_db $::env(BUILD_DIR)/5_1_global_route_unrepaired.odb
  repair_design -slew_margin 10 -cap_margin 10
  global_route -start_incremental
  detailed_placement
  set overflow [routed_overflow $::env(BUILD_DIR)/reports/congestion_repair_design.rpt -end_incremental]
  puts "global route overflow after repair_design: $overflow"

  estimate_parasitics -global_routing
  puts "after repair_design"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
  repair_timing -hold -hold_margin 15 -verbose
  global_route -start_incremental
  detailed_placement
  set overflow [routed_overflow $::env(BUILD_DIR)/reports/congestion_repair_timing.rpt -end_incremental]
} else {
  puts "MISS: repair on global-route parasitics left out (ROUTE_REPAIR = 0)"
}

# antennas
# The ASAP7 technology file has no antenna rules and the library no diode
# cell. repair_antennas then drops the global routes (place-a-4's first
# route: EST-0005 right after it), so it runs only where a diode exists; the
# check runs always, and a violation stops the stage.
check_placement -verbose
set diodes 0
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_ANTENNACELL"} {
      incr diodes
    }
  }
}
if {$diodes} {
  repair_antennas -iterations 5
}
set antenna_nets [check_antennas]
if {$antenna_nets} {
  error "$antenna_nets nets break the antenna rules after global route"
}

# The guides and the database are written before the reports, so that a
# report's failure does not lose the route.
if {$overflow > 0 && !$route_dirty} {
  write_db $::env(BUILD_DIR)/5_1_global_route_overflow.odb
} else {
  write_guides $::env(BUILD_DIR)/route.guide
  write_db $::env(BUILD_DIR)/5_1_global_route.odb
}

# results
estimate_parasitics -global_routing
report_clock_latency
report_clock_slew
foreach corner {slow fast} {
  puts "corner $corner"
  report_checks -path_delay max -scenes $corner -format slack_only -digits 1
  report_checks -path_delay min -scenes $corner -format slack_only -digits 1
}
report_tns -digits 1
report_checks -path_delay max -scenes slow -group_path_count 10 -format end
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -digits 1
report_design_area

puts "global route overflow after repair: $overflow"
if {$overflow > 0} {
  if {!$route_dirty} {
    error "global route leaves $overflow overflow, see $::env(BUILD_DIR)/reports"
  }
  puts "MISS: global route leaves $overflow overflow, carried on (ROUTE_DIRTY = 1)"
}
