read_db $::env(BUILD_DIR)/2_3_pdn.odb

# supply connectivity
# check_power_grid stops with an error at the first net that has a shape
# which does not reach the pins.
check_power_grid -net VDD
check_power_grid -net VSS

set record [open $::env(BUILD_DIR)/2_3_pdn.connected w]
puts $record "VDD and VSS: every shape connected"
close $record
