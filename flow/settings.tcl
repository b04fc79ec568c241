# floorplan
# The outline is fixed with the chip (specification, section Outline): revision
# A's box, its north-east notch and revision B's east strip, in um. The
# floorplan check compares the netlist's utilization with the targets.
set box_width 447.120
set box_height 298.080
set notch_x 268.272
set notch_y 149.040
set revision_b_strip 64.800
set core_margin 2.16
set utilization 0.50
set revision_b_utilization 0.55
set utilization_tolerance 0.005
set aspect_ratio 1.5
set notch_width 0.40
set notch_height 0.50

# macros
set macro_channel 15.0
set macro_halo 2.0
set north_pin_gap 20.0
# A pin channel is sized from the pins that face it. Each pin's wire leaves
# the channel lengthwise on M3, M5 or M7, which give 56.4 tracks a micrometre
# after the global route's reductions (0.85/0.036 + 0.9/0.048 + 0.9/0.064),
# and at most half of them are taken.
set channel_tracks_per_um 56.4
set channel_usage 0.5
# The bank channels keep rows only in a pocket under the north edge, where
# the banks' clock pins are, so that a clock line's last repeater stands
# within its 40 um reach of the pin.
set channel_pocket 5.0

# pins
set vertical_edge_layers {M4 M6}
set horizontal_edge_layers {M5 M7}

# routing
set signal_layers {M1 M7}
set supply_layers {M8 M9}

# scan
set scan_chains 16
