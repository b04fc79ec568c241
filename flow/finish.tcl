source $::env(FLOW_DIR)/settings.tcl
read_db $::env(BUILD_DIR)/5_4_hold.odb
source $::env(FLOW_DIR)/corners.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/clock_report.tcl
set block [ord::get_db_block]

# filler cells
# Plain fillers only: a decap cell placed after routing can break the
# spacing to wires that already pass over its row. The placer matches a
# gap's implant to its neighbours', so each threshold flavour in use gets
# its own fillers (DPL-0050 with LVT fillers alone).
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  error "$unplaced instances are not placed"
}

# port names
# A net that kept a port's name after the port moved to another net would be
# written into the netlist as the port itself.
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    puts "net [$net getName] renamed, since port [$bterm getName] lies on [[$bterm getNet] getName]"
    $net rename "[string map {[ _ ] {}} [$bterm getName]]_logic"
  }
}

# final views
# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $::env(BUILD_DIR)/6_final.odb
write_def $::env(BUILD_DIR)/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $::env(BUILD_DIR)/6_final.v

# parasitics
# ASAP7 has one set of extraction rules, so both corners read the same
# SPEF. It is written once under each corner's name for the hand-off.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner {slow fast} {
  write_spef $::env(BUILD_DIR)/6_final_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BUILD_DIR)/6_final_$corner.spef
}

# timing on extracted parasitics
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
report_clock_latency
report_clock_slew
foreach corner {slow fast} {
  puts "corner $corner"
  report_checks -path_delay max -scenes $corner -format slack_only -digits 1
  report_checks -path_delay min -scenes $corner -format slack_only -digits 1
}
report_tns -digits 1
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# power grid
# The platform gives M8 and M9 no resistance, which stops the grid analysis
# (PSM-0021), so they get the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
analyze_power_grid -net VDD -corner slow
analyze_power_grid -net VSS -corner slow
report_design_area
