# One corner a session: with several loaded, the fast model took the slow
# corner's clock-to-output, which hides hold misses at the top.
set corner $::env(HANDOFF_CORNER)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set files [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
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
read_spef $::env(HANDOFF_DIR)/ucidmx_$corner.spef

# Every arc starts or ends at a port, where launch and capture share no clock
# path, so reconvergence pessimism removal has no credit to give and is off.
sta::set_crpr_enabled 0

# functional mode without set_driving_cell, which the model would otherwise
# add to every arc from the clock port
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_DIR)/work/model.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name ucidmx_$corner -cell_name ucidmx $::env(HANDOFF_DIR)/ucidmx_$corner.lib
