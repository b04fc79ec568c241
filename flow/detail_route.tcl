source $::env(FLOW_DIR)/settings.tcl
read_db $::env(BUILD_DIR)/5_1_route_repair.odb
set_routing_layers -signal M2-[lindex $signal_layers 1] -clock M4-[lindex $signal_layers 1]

# Knobs, from the environment:
# DRT_END_ITERATION bounds the router's search and repair passes (the
# router's default is 64), so that a first pass of an unclean design ends.
# ROUTE_DIRTY = 1 writes the routed database with its violations, prints
# them as a miss and carries on, so that the sign-off's checks give their
# verdicts on it.
proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set end_iteration [env_or DRT_END_ITERATION 64]
set route_dirty [env_or ROUTE_DIRTY 0]

# detailed route
# The thread count is pinned on the command line of openroad. The layers
# are those of set_routing_layers above.
file mkdir $::env(BUILD_DIR)/reports
detailed_route \
  -droute_end_iter $end_iteration \
  -output_drc $::env(BUILD_DIR)/reports/route_drc.rpt \
  -output_maze $::env(BUILD_DIR)/reports/maze.log \
  -drc_report_iter_step 5 \
  -verbose 1

# antennas after routing
# A repair here needs another detailed route. With no antenna rules in the
# ASAP7 technology file the loop ends at once.
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas -iterations 5
  detailed_route -output_drc $::env(BUILD_DIR)/reports/route_drc.rpt -droute_end_iter $end_iteration -verbose 1
  incr rounds
}

set unrouted [expr {![design_is_routed]}]
if {$unrouted} {
  if {!$route_dirty} {
    error "detailed route left nets unrouted"
  }
  puts "MISS: detailed route left nets unrouted, carried on (ROUTE_DIRTY = 1)"
}
set markers 0
if {[file exists $::env(BUILD_DIR)/reports/route_drc.rpt]} {
  set channel [open $::env(BUILD_DIR)/reports/route_drc.rpt]
  set markers [regexp -all -line {^violation type:} [read $channel]]
  close $channel
}
puts "router violations: $markers"
report_design_area

write_db $::env(BUILD_DIR)/5_2_route.odb
if {$markers} {
  if {!$route_dirty} {
    error "detailed route leaves $markers violations, see $::env(BUILD_DIR)/reports/route_drc.rpt"
  }
  puts "MISS: detailed route leaves $markers violations, carried on (ROUTE_DIRTY = 1)"
}
