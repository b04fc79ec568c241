source $::env(FLOW_DIR)/settings.tcl
read_db $::env(BUILD_DIR)/2_3_pdn.odb
source $::env(FLOW_DIR)/corners.tcl
source $::env(PLATFORM_DIR)/setRC.tcl

# constraints
# Every name in the SDC must match an object, so a warning from the reader stops the flow.
utl::teeStringBegin
read_sdc constraints/flow.sdc
set messages [utl::teeStringEnd]
set unmatched [regexp -all -inline -line {^.*WARNING STA-.* not found\.$} $messages]
if {[llength $unmatched]} {
  error "constraints match nothing:\n[join $unmatched \n]"
}

# routing layers
# M1 holds the cells' pins and the rails, so signal routing starts on M2.
set_routing_layers -signal M2-[lindex $signal_layers 1] -clock M4-[lindex $signal_layers 1]

# global placement
# The target density lies above the cells' share of the free rows (43.9% in
# revision A and 50.0% in revision B on pass-4's floorplan), so that each unit
# stays close to its memories instead of spreading over the L.
# Timing-driven placement is left off: at 260,000 cells its in-loop repair ran
# for over half an hour a round, and timing is repaired once in the place stage.
# The placer judges routability with the global router, at reductions that
# keep less of M3 to M7, with the grid's share, than the bins where
# route-p4-td3's detailed route failed had used (guide usage at their 10th
# percentile 0.89, 0.86, 0.82, 0.95 and 0.72 of the tracks, against 0.62,
# 0.58, 0.66, 0.69 and 0.68 kept), so it inflates the cells there. With its
# default estimate it saw no such crowding and inflated the cells by 0.8% in
# all, and the part-1 banks' entry selection packed west of the notch.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.40
set_global_routing_layer_adjustment M5 0.30
set_global_routing_layer_adjustment M6 0.25
set_global_routing_layer_adjustment M7 0.25
global_placement -density 0.55 -routability_driven -routability_use_grt -pad_left 1 -pad_right 1

# clock muxes
# Each clock mux and its select inverter are moved to the north pins that feed
# them, so that no port drives a long unbuffered wire and the tree grows from
# the pins: placed freely, the core mux sat in the middle of the L, and its
# scan_clk input had 785 ps of slew at SS (run signoff-a6). The place stage
# legalizes them there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_top [[$block getCoreArea] yMax]
foreach {mux ports} {u_core_clock_mux {clk scan_clk} u_ring_clock_mux {cfg_clk scan_clk}} {
  set x 0
  foreach port $ports {
    set box [[$block findBTerm $port] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2 / [llength $ports]}]
  }
  foreach cell {u_mux u_select_inverter} {
    set inst [$block findInst $mux.$cell]
    $inst setLocation $x [expr {$core_top - round(1.0 * $dbu)}]
    $inst setPlacementStatus PLACED
  }
  puts [format "%s at x %.1f um" $mux [expr {$x / double($dbu)}]]
}

write_db $::env(BUILD_DIR)/3_1_global_place.odb
