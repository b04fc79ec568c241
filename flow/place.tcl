read_db $::env(BUILD_DIR)/3_2_stitch.odb
source $::env(FLOW_DIR)/corners.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc constraints/flow.sdc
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

