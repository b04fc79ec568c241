# Trial, not a flow stage: replaces the power grid of a database that has
# been placed or given its clock tree with the grid of flow/grid.tcl, so that
# a change to the grid can be judged at global route without rerunning the
# stages from the grid on. The cells, their rails' positions and the clock
# tree are kept; only the supply nets' special wires are drawn again.
# TRIAL_IN is the database to change; the result is BUILD_DIR/4_cts.odb.
source $::env(FLOW_DIR)/settings.tcl
read_db $::env(TRIAL_IN)
set block [ord::get_db_block]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set removed 0
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
    incr removed
  }
  puts "$name: $removed special wires removed"
}
source $::env(FLOW_DIR)/grid.tcl
check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(BUILD_DIR)/4_cts.odb
