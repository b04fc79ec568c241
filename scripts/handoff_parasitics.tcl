# Parasitics estimated from the global routes, for views of a database that is
# not yet routed. ASAP7 has one set of wire values, so every corner gets the
# same file.
set first [lindex $::env(HANDOFF_CORNERS) 0]
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set files [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${vt}_${first}_nldm_*.lib*]]
    read_liberty [lindex $files 0]
  }
}
foreach macro $::env(MACRO_NAMES) {
  read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$macro.lib
}
read_db $::env(HANDOFF_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
estimate_parasitics -global_routing -spef_file $::env(HANDOFF_DIR)/ucidmx_$first.spef
foreach corner [lrange $::env(HANDOFF_CORNERS) 1 end] {
  file copy -force $::env(HANDOFF_DIR)/ucidmx_$first.spef $::env(HANDOFF_DIR)/ucidmx_$corner.spef
}
