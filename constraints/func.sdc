# clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]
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

# functional mode
# test_mode low selects clk and cfg_clk at the clock muxes and enables the reset synchronizers
set_case_analysis 0 [get_ports test_mode]
# scan_en low keeps every scan flop on its D input and every clock gate on its functional enable
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
# A neighbor's port buffer (BUFx4) drives every input. Each output sees about 3 fF,
# one BUFx4 input (0.5 fF) and 15 um of wire at 0.17 fF/um across the abutment.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival cfg_clk]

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
# rst_n and cfg_rst_n are asynchronous and reach only the first stage of a
# reset_sync. cfg_rst_n feeds one in each domain, so both are bounded by the
# clk period, which keeps the sampled reset within one cycle of the clock that
# samples it. The second stage absorbs metastability, so hold is not checked.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports cfg_rst_n]
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 1000 -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]

# scan ports
# In this mode scan_in only reaches the scan inputs that scan_en ignores, and
# scan_out is not sampled at clk. Half a clk period keeps both constrained.
# Each scan_in is timed on the clock of the register that it reaches, as each
# chain ends on a core register so that scan_out is timed on clk. On clk, a
# chain that starts on a ring register would be a clk-to-cfg_clk crossing,
# bounded by one clk period less the port's 500 ps and the core tree's mean
# arrival (about 440 ps at SS), which left 60 ps for the wire and the hold
# buffers that shift mode needs on it (so-p5-timing: -213.9 ps, scan_in[8]).
set core_scan_inputs {}
set ring_scan_inputs {}
foreach port [get_ports {scan_in[*]}] {
  set clocks {}
  foreach register [get_fanout -from $port -flat -endpoints_only -only_cells] {
    foreach clock [get_property [get_pins -of_objects $register -filter "is_clock"] clocks] {
      lappend clocks [get_name $clock]
    }
  }
  if {[lsort -unique $clocks] eq "cfg_clk"} {
    lappend ring_scan_inputs $port
  } else {
    lappend core_scan_inputs $port
  }
}
set_input_delay {*}$core -max 500 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
if {[llength $ring_scan_inputs]} {
  set_input_delay {*}$ring -max 500 $ring_scan_inputs
  set_input_delay {*}$ring -min 0 $ring_scan_inputs
}
set_output_delay {*}$core -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
# scan_clk reaches only the unselected input of the clock muxes in this mode,
# and is timed like the scan ports
set_input_delay {*}$core -max 500 [get_ports scan_clk]
set_input_delay {*}$core -min 0 [get_ports scan_clk]

# clk and cfg_clk crossings
# Every crossing lands on a sync_2ff first stage or on data that cdc_handshake
# holds until its request has passed two target flops. One clk period bounds the
# skew between data and request, so hold across the crossing is not checked.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
