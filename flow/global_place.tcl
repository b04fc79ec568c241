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
# The target density lies above the cells' share of the free rows (about 42%),
# so that each unit stays close to its memories instead of spreading over the L.
# Timing-driven placement is left off: at 260,000 cells its in-loop repair ran
# for over half an hour a round, and timing is repaired once in the place stage.
global_placement -density 0.55 -routability_driven -pad_left 1 -pad_right 1

write_db $::env(BUILD_DIR)/3_1_global_place.odb
