# clocks
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
# 5% early and late on every cell and net. The SRAM models have one typical
# view that every corner reads, so the macros' delays are scaled as the kit's
# LVT cells scale from TT (BUFx4 and DFFHQNx1, first table entries, printed
# by scripts/corner_ratios.py): up to
# 1.44 at SS and down to 0.747 at FF, with the 5% on top. Every corner takes
# both bounds, because one SDC serves all of them.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.71 [get_lib_cells {fakeram7_256x256/* fakeram_256x128/* fakeram7_256x32/* fakeram7_128x64/*}]
set_timing_derate -cell_delay -late 1.51 [get_lib_cells {fakeram7_256x256/* fakeram_256x128/* fakeram7_256x32/* fakeram7_128x64/*}]

# shift mode
# test_mode high puts scan_clk on every register and bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]
# scan_en stays free. Held at 1 it would be the test enable of every ICG, through
# which OpenSTA passes no rising edge, and no scan hop into or out of a gated
# register would be timed.

# drivers and loads
# as in functional mode: a BUFx4 on every input, 3 fF on every output
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]

source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

# scan ports
# The tester drives and strobes the scan ports within the first 2 ns of the 10 ns shift cycle.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$scan -max 2000 $scan_inputs
set_input_delay {*}$scan -min 0 $scan_inputs
set_output_delay {*}$scan -max 2000 $scan_outputs
set_output_delay {*}$scan -min 0 $scan_outputs

# functional ports and resets
# The tester holds them steady while it shifts. They are timed like the scan ports,
# so that no path in this mode is left unconstrained.
set held_inputs [get_ports {rst_n cfg_rst_n in_llr_valid in_llr_data[*] in_llr_last in_desc_valid in_desc_data[*] in_desc_last p2_ready sch_ready rpt_ready ring_in_valid ring_in_data[*] ring_out_ready}]
set held_outputs [get_ports {in_llr_ready in_desc_ready p2_valid p2_data[*] p2_count[*] p2_last p2_tag[*] sch_valid sch_data[*] sch_count[*] sch_last sch_tag[*] rpt_valid rpt_payload[*] rpt_length[*] rpt_crc_ok rpt_cand[*] rpt_tag[*] ring_in_ready ring_out_valid ring_out_data[*]}]
set_input_delay {*}$scan -max 2000 $held_inputs
set_input_delay {*}$scan -min 0 $held_inputs
set_output_delay {*}$scan -max 2000 $held_outputs
set_output_delay {*}$scan -min 0 $held_outputs
# rst_n and cfg_rst_n are asynchronous inputs. Into the first stage of each
# reset_sync they keep the bound of the held ports and, as in functional mode
# and in the flow's SDC, no hold check: the second stage absorbs
# metastability, and test_mode bypasses the synchronizers in this mode. Their
# other paths, through the bypass to the synchronous resets, keep theirs. On
# route-pass5 these first stages were the worst shift-mode hold endpoints
# (so-p5-timing: -109.3 ps at SS), which no flow repair looks at.
set first_stages [get_cells {u_core_reset_sync.first_stage* u_ring_reset_sync.first_stage* u_ring_reset_core_sync.first_stage*}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}] -to $first_stages
# clk and cfg_clk reach only the unselected input of the clock muxes in this
# mode, and are timed like the held ports
set_input_delay {*}$scan -max 2000 [get_ports {clk cfg_clk}]
set_input_delay {*}$scan -min 0 [get_ports {clk cfg_clk}]
