# The power grid's definition, sourced by the grid stage (flow/pdn.tcl) on the
# floorplan and by flow/regrid_trial.tcl on a later database.

set_voltage_domain -name Core -power VDD -ground VSS

# standard-cell grid
# Rails on M1 and M2 rise to the M9 straps through via stacks at every
# crossing, and M3 to M7 carry no supply wire, so they are left to the
# signals. The stacks use one cut pitch that meets the spacing of every via
# layer up to V8.
# Two columns of cuts keep each stack's pads about 0.14 um wide. A stack as
# wide as the 1.0 um strap had pads of 0.94 um on M3 to M7 at every rail
# under every strap, which break the rule's 640 nm maximum width on M7
# (M7.W.2, 18,984 markers in run signoff-a6) and close the vertical tracks of
# M3, M5 and M7 under both straps: global route of grt-a6 counted about 30%
# fewer tracks on those layers than their pitches give beside M4 and M6, and
# 5,484 of route-a6's 5,686 shorts were on M3. The column count is sized from
# the current: a stack carries 1.2 uA on average and up to about 100 uA, two
# columns give it 46 ohm, and the drop scaled from route-a6 to the workload's
# current comes to about 1.2% on VDD and 2.0% on VSS against the 3% limit
# (runs/ir-grid.rst). Four columns (29 ohm) took about 1.0% and 1.5%, but
# cost 4.2% of the vertical tracks and raised the placed global route's
# overflow from 86 to 245.
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.0 -spacing 1.0 -pitch 5.4 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114} -max_columns 2

# macro grid
# The SRAM supply pins are M4 bars across the whole macro, which the M9 straps
# cross and join through via stacks. Two columns are enough there, because
# each SRAM spreads its current over 36 to 371 stacks. M8 straps over each
# macro tie its M9 straps together. The standard-cell area has no M8 straps,
# because M8 runs parallel to the rails and a strap there blocks the stacks of
# every rail of the other net beneath it (PDN-0179, unrepairable channels,
# with wide or rail-wide M8 straps over the rows).
define_pdn_grid -name memories -voltage_domains Core -macro -cells $::env(MACRO_NAMES) -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid memories -layer M8 -width 1.0 -spacing 1.0 -pitch 8.64 -offset 2.0
add_pdn_connect -grid memories -layers {M4 M9} -cut_pitch {0.114 0.114} -max_columns 2
add_pdn_connect -grid memories -layers {M8 M9} -cut_pitch {0.114 0.114}

pdngen
