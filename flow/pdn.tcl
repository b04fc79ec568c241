source $::env(FLOW_DIR)/settings.tcl
read_db $::env(BUILD_DIR)/2_2_floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# standard-cell grid
# Rails on M1 and M2 rise to the M9 straps through via stacks at every
# crossing, and M3 to M7 carry no supply wire, so they are left to the
# signals. The stacks use one cut pitch that meets the spacing of every via
# layer up to V8.
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.0 -spacing 1.0 -pitch 5.4 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114}

# macro grid
# The SRAM supply pins are M4 bars across the whole macro, which the M9 straps
# cross and join through via stacks. M8 straps over each macro tie its M9
# straps together. The standard-cell area has no M8 straps, because M8 runs
# parallel to the rails and a strap there blocks the stacks of every rail of
# the other net beneath it (PDN-0179, unrepairable channels, with wide or
# rail-wide M8 straps over the rows).
define_pdn_grid -name memories -voltage_domains Core -macro -cells $::env(MACRO_NAMES) -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid memories -layer M8 -width 1.0 -spacing 1.0 -pitch 8.64 -offset 2.0
add_pdn_connect -grid memories -layers {M4 M9} -cut_pitch {0.114 0.114}
add_pdn_connect -grid memories -layers {M8 M9} -cut_pitch {0.114 0.114}

pdngen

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
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(BUILD_DIR)/2_3_pdn.odb
