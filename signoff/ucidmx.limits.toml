kind = "block"
kit = "asap7"

# planned size, corrected at RTL freeze to the frozen netlist's 223,757 cells
cells = 225000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_256x256 = 2.0
fakeram_256x128 = 1.2
fakeram7_256x32 = 0.5
fakeram7_128x64 = 0.5

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# register ring clock
[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

# scan shift clock
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# west edge, from the demapper
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# south edge, part-2 stream toward the decoders
[[timing.port]]
name = "p2_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# south edge, UL-SCH stream toward the decoders
[[timing.port]]
name = "sch_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# east edge, part-1 report to the control cluster
[[timing.port]]
name = "rpt_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# north edge, register ring
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# sustained ingress rate from the workload run
[[goal]]
figure = "bench_ingress_llrs_per_cycle"
min = 16.0

# outline of revision A at 50% starting utilization: the 3:2 box of the L
# for the frozen netlist's cells, taps and macros, 447.1 x 298.1 um, and its margin
[[goal]]
figure = "die_area_um2"
max = 137000
