source $::env(FLOW_DIR)/settings.tcl
read_db $::env(RISK_DB)

# the placer's reductions
# They are read from the global placement script, so that the two stay equal.
set channel [open $::env(FLOW_DIR)/global_place.tcl]
set script [read $channel]
close $channel
set reductions [regexp -all -inline -line {^set_global_routing_layer_adjustment \S+ \S+$} $script]
if {[llength $reductions] == 0} {
  error "no layer reductions in $::env(FLOW_DIR)/global_place.tcl"
}

# route without rip-up
set_routing_layers -signal M2-[lindex $signal_layers 1] -clock M4-[lindex $signal_layers 1]
foreach line $reductions {
  eval $line
}
file delete $::env(RISK_REPORT)
global_route -congestion_iterations 0 -allow_congestion -congestion_report_file $::env(RISK_REPORT)
if {![file exists $::env(RISK_REPORT)]} {
  error "the router wrote no congestion report"
}
