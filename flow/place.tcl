read_db $::env(BUILD_DIR)/3_2_stitch.odb
source $::env(FLOW_DIR)/corners.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc constraints/flow.sdc
estimate_parasitics -placement

# port buffers
# The sign-off wants a buffer between every port that switches and the logic
# (electrical: port_buffers). Each signal port whose net reaches a cell other
# than a buffer gets one at its pin, scan_clk too, which meets its clock muxes
# directly. clk and cfg_clk are left to the clock-tree stage.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND} || $name in {clk cfg_clk}} {
    continue
  }

  set pins {}
  set bare 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }

  set box [$bterm getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  if {[$bterm getIoType] eq "INPUT"} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins -location $location -buffer_name port_buffer
  } else {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list $name] -location $location -buffer_name port_buffer
  }
  incr port_buffers
}
puts "place: $port_buffers port buffers inserted"
estimate_parasitics -placement

# electrical repair
repair_design -slew_margin 20 -cap_margin 20

# setup repair at both corners
# Clocks are still ideal here, so hold is left to the clock-tree stage, where
# the tree's skew is known.
repair_timing -setup -setup_margin 20 -repair_tns 100

# legalization
detailed_placement
optimize_mirroring
check_placement

write_db $::env(BUILD_DIR)/3_3_place.odb

# results
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_design_area

set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]

