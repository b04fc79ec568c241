# Static drop of a placed database's grid at the tool's default activity, as
# the finish stage computes it, with each node's current and each pin's voltage
# written to DROP_OUT for scripts/grid_stacks.py.
source $::env(FLOW_DIR)/settings.tcl
read_db $::env(DROP_DB)
source $::env(FLOW_DIR)/corners.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc constraints/flow.sdc
estimate_parasitics -placement

# the kit's RC settings stop at M7
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

report_power -corner slow
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -voltage_file $::env(DROP_OUT)/$net.voltage.csv \
    -enable_em -em_outfile $::env(DROP_OUT)/$net.em.csv
}
