# The mode's SDC is read on the final database with every corner loaded and
# written back by the timer. at_mean_arrival then stands as the reference pin
# that it chose, which holds at every corner, and the written file needs
# nothing outside itself.
set mode $::env(HANDOFF_MODE)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners {*}$::env(HANDOFF_CORNERS)
foreach corner $::env(HANDOFF_CORNERS) {
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set files [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
      read_liberty -corner $corner [lindex $files 0]
    }
  }
  foreach macro $::env(MACRO_NAMES) {
    read_liberty -corner $corner $::env(PLATFORM_DIR)/lib/NLDM/$macro.lib
  }
}
read_db $::env(HANDOFF_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach corner $::env(HANDOFF_CORNERS) {
  read_spef -corner $corner $::env(HANDOFF_DIR)/ucidmx_$corner.spef
}

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(HANDOFF_DIR)/ucidmx_$mode.sdc
