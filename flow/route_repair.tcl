source $::env(FLOW_DIR)/settings.tcl
read_db $::env(BUILD_DIR)/5_1_global_route.odb
source $::env(FLOW_DIR)/corners.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# routing resources
# The incremental routes below must see the global route's own reductions,
# so they are read from its script.
set channel [open $::env(FLOW_DIR)/global_route.tcl]
set script [read $channel]
close $channel
set reductions [regexp -all -inline -line {^set_global_routing_layer_adjustment \S+ \S+$} $script]
if {[llength $reductions] == 0} {
  error "no layer reductions in $::env(FLOW_DIR)/global_route.tcl"
}
set_routing_layers -signal M2-[lindex $signal_layers 1] -clock M4-[lindex $signal_layers 1]
foreach line $reductions {
  eval $line
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc report_state {label} {
  puts $label
  foreach corner {slow fast} {
    puts "corner $corner"
    report_checks -path_delay max -scenes $corner -format slack_only -digits 1
    report_checks -path_delay min -scenes $corner -format slack_only -digits 1
  }
  report_tns -digits 1
  set count 0
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    incr count
  }
  puts "setup endpoints below zero at SS: $count"
}

# Overflow from an incremental route is counted from its report's markers,
# as in the global-route stage.
proc incremental_overflow {report} {
  file delete $report
  global_route -end_incremental -congestion_report_file $report
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report]
  set markers [regexp -all {<item>} [read $channel]]
  close $channel
  return [expr {max($markers, 1)}]
}

estimate_parasitics -global_routing
report_state "after global route"

global_route -start_incremental

# slew, capacitance and fanout
# On route-m3 the part-1 route's broadcast nets came out of extraction at 190
# to 300 ps of slew, under the 320 ps limit but slow enough to cost their
# paths most of the 75 ps by which extraction read worse than this stage's
# estimate (rr-m3 -36.0 ps, route-m3 -111.4 ps). The 20% margin resizes or
# buffers every net above 256 ps here.
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
set overflow [incremental_overflow $::env(BUILD_DIR)/reports/congestion_route_repair_design.rpt]
puts "global route overflow after repair_design: $overflow"
estimate_parasitics -global_routing
report_state "after repair_design"

# setup and hold
# The setup margin of 40 ps covers about half of route-m3's 75 ps, and the
# slew margin above is meant for the rest. On route-p4-td3 extraction
# took at most 23.0 ps from an endpoint's hold slack against the global
# route's estimate, and on pass-6 the worst hold at FF fell from 14.3 ps
# (rr-6) to -8.6 ps (fin-6). The ECO stage's Vt mode repairs no hold. A hold
# margin of 25 ps was tried on pass-7 (rr-7-m25): the clock-tree stage's
# repair leaves most endpoints between its 15 ps margin and 25 ps, so 39,395
# endpoints of revision A and 40,125 of revision B fell under it, and the
# repair went on at about 120 endpoints a minute with thousands of buffers,
# so it was stopped. The margin is 15 ps, as on pass-6 (454 endpoints, 465
# buffers on rr-6); the paths that lose more than that to extraction are left
# to the sign-off's figures.
# The setup repair is bounded as in the clock-tree stage.
# Buffer removal is left out: when the repair undid a removal, the router
# could not restore the merged nets from the guides read with the database
# (GRT-0304), and revision B's route then stopped with an edge usage of 65535
# (GRT-0228) in the setup repair.
global_route -start_incremental
repair_timing -setup -setup_margin 40 -repair_tns 100 -max_iterations [env_or ROUTE_SETUP_ITERATIONS 600] \
  -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 15 -verbose
detailed_placement
set overflow [incremental_overflow $::env(BUILD_DIR)/reports/congestion_route_repair_timing.rpt]
puts "global route overflow after repair_timing: $overflow"
check_placement -verbose

write_guides $::env(BUILD_DIR)/route_repaired.guide
write_db $::env(BUILD_DIR)/5_1_route_repair.odb

# results
estimate_parasitics -global_routing
report_state "after repair_timing"
report_checks -path_delay max -scenes slow -group_path_count 10 -format end
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

if {$overflow > 0} {
  error "the repaired global route leaves $overflow overflow, see $::env(BUILD_DIR)/reports"
}
