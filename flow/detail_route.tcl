source $::env(FLOW_DIR)/settings.tcl
read_db $::env(BUILD_DIR)/5_1_global_route.odb
set_routing_layers -signal M2-[lindex $signal_layers 1] -clock M4-[lindex $signal_layers 1]

# detailed route
# The thread count is pinned on the command line of openroad.
file mkdir $::env(BUILD_DIR)/reports
detailed_route \
  -output_drc $::env(BUILD_DIR)/reports/route_drc.rpt \
  -output_maze $::env(BUILD_DIR)/reports/maze.log \
  -bottom_routing_layer M2 \
  -top_routing_layer [lindex $signal_layers 1] \
  -drc_report_iter_step 5 \
  -verbose 1

# antennas after routing
# A repair here needs another detailed route. With no antenna rules in the
# ASAP7 technology file the loop ends at once.
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas -iterations 5
  detailed_route -output_drc $::env(BUILD_DIR)/reports/route_drc.rpt -verbose 1
  incr rounds
}

if {![design_is_routed]} {
  error "detailed route left nets unrouted"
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
  error "detailed route leaves $markers violations, see $::env(BUILD_DIR)/reports/route_drc.rpt"
}
