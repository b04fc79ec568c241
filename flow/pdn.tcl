source $::env(FLOW_DIR)/settings.tcl
read_db $::env(BUILD_DIR)/2_2_floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

source $::env(FLOW_DIR)/grid.tcl

# supply pins
set block [ord::get_db_block]
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open]} {
  error "[llength $open] supply pins are unconnected, the first [lindex $open 0]"
}

write_db $::env(BUILD_DIR)/2_3_pdn.odb
