# clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
# 5% early and late on every cell and net. The SRAM models have one typical
# view that every corner reads, so the macros' delays are scaled as the kit's
# LVT cells scale from TT (BUFx4 and DFFHQNx1, first table entries): up to
# 1.44 at SS and down to 0.747 at FF, with the 5% on top. Every corner takes
# both bounds, because one SDC serves all of them.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.71 [get_lib_cells {fakeram7_256x256/* fakeram_256x128/* fakeram7_256x32/* fakeram7_128x64/*}]
set_timing_derate -cell_delay -late 1.51 [get_lib_cells {fakeram7_256x256/* fakeram_256x128/* fakeram7_256x32/* fakeram7_128x64/*}]

# test_mode and scan_en are left free, so that repair sees the functional paths,
# the shift paths and the clock gates' test enables at once. The clock muxes then
# pass both of their clocks, which never run together.
set_clock_groups -logically_exclusive -group {clk cfg_clk} -group scan_clk

# test_mode is a static strap, changed only while every clock is stopped, and
# each sign-off mode holds it by case analysis. Left free here, it would
# make the timer infer a clock-gating check at each clock mux, which hold
# repair would try to meet by burying test_mode under delay buffers.
set_false_path -from [get_ports test_mode]

# drivers and loads
# A neighbor's port buffer (BUFx4) drives every input. Each output sees about 3 fF,
# one BUFx4 input (0.5 fF) and 15 um of wire at 0.17 fF/um across the abutment.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival cfg_clk]
set scan [at_mean_arrival scan_clk]

# west edge, demapper
set west_inputs [get_ports {in_llr_valid in_llr_data[*] in_llr_last in_desc_valid in_desc_data[*] in_desc_last}]
set west_outputs [get_ports {in_llr_ready in_desc_ready}]
set_input_delay {*}$core -max 400 $west_inputs
set_input_delay {*}$core -min 0 $west_inputs
set_output_delay {*}$core -max 400 $west_outputs
set_output_delay {*}$core -min 0 $west_outputs

# south edge, part-2 and UL-SCH streams
set south_inputs [get_ports {p2_ready sch_ready}]
set south_outputs [get_ports {p2_valid p2_data[*] p2_count[*] p2_last p2_tag[*] sch_valid sch_data[*] sch_count[*] sch_last sch_tag[*]}]
set_input_delay {*}$core -max 450 $south_inputs
set_input_delay {*}$core -min 0 $south_inputs
set_output_delay {*}$core -max 450 $south_outputs
set_output_delay {*}$core -min 0 $south_outputs

# east edge, part-1 report
set east_inputs [get_ports rpt_ready]
set east_outputs [get_ports {rpt_valid rpt_payload[*] rpt_length[*] rpt_crc_ok rpt_cand[*] rpt_tag[*]}]
set_input_delay {*}$core -max 500 $east_inputs
set_input_delay {*}$core -min 0 $east_inputs
set_output_delay {*}$core -max 500 $east_outputs
set_output_delay {*}$core -min 0 $east_outputs

# north edge, register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring -max 2000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 2000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# resets
# rst_n and cfg_rst_n reach the first stage of each reset_sync, bounded by the
# clk period as asynchronous inputs (cfg_rst_n feeds one in each domain). The
# second stage absorbs metastability, so hold into the first stage is not
# checked. Through the synchronizers' test_mode bypass the ports also reach
# every synchronous reset and the gating of the handshake ports. That path
# exists only in shift mode, where sign-off times it with 8 ns to spare, so the
# flow leaves it out rather than repair a 1 ns reset tree across the block.
set first_stages [get_cells {u_core_reset_sync.first_stage* u_ring_reset_sync.first_stage* u_ring_reset_core_sync.first_stage*}]
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports cfg_rst_n]
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_n cfg_rst_n}] -to $first_stages
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}] -to $first_stages
set first_names [lmap cell $first_stages {get_full_name $cell}]
set bypassed [all_outputs]
foreach cell [all_registers -cells] {
  if {[get_full_name $cell] ni $first_names} {
    lappend bypassed $cell
  }
}
# all_registers leaves out the integrated clock gates, whose enables hold the
# gates open during a synchronous reset, so the bypass reached them as timed
# paths: up to 850 ps of buffered reset wire into code slot 0's gates, -46.5 ps
# at SS on cts-p4b.
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  lappend bypassed $cell
}
set_false_path -from [get_ports {rst_n cfg_rst_n}] -to $bypassed

# clk and cfg_clk crossings
# Every crossing lands on a sync_2ff first stage or on data that cdc_handshake
# holds until its request has passed two target flops. One clk period bounds the
# skew between data and request, so hold across the crossing is not checked.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# scan ports
# The tester drives and strobes the scan ports within the first 2 ns of the 10 ns shift cycle.
set scan_inputs [get_ports {test_mode scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$scan -max 2000 $scan_inputs
set_input_delay {*}$scan -min 0 $scan_inputs
set_output_delay {*}$scan -max 2000 $scan_outputs
set_output_delay {*}$scan -min 0 $scan_outputs
