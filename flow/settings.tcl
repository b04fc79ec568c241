# floorplan
set utilization 0.50
set revision_b_utilization 0.55
set utilization_tolerance 0.005
set aspect_ratio 1.5
set notch_width 0.40
set notch_height 0.50
set core_margin 2.16
set macro_channel 15.0
set macro_halo 2.0
set bank_channel 25.0
# Global route of place-a-1 put half of its overflow (3,081 of 6,344) in the
# 15 um pin channel between the east pair of maps, so the channels that two
# maps' pins face are wider.
set map_pin_channel 25.0
set north_pin_gap 20.0

# pins
set vertical_edge_layers {M4 M6}
set horizontal_edge_layers {M5 M7}

# routing
set signal_layers {M1 M7}
set supply_layers {M8 M9}

# scan
set scan_chains 16
