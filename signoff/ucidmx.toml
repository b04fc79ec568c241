include = "signoff/ucidmx.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/ucidmx/1_synth.v"
odb = "build/ucidmx/6_final.odb"
gds = "build/ucidmx/6_final.gds"

# func is the main mode
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# ports beyond the specification's budgets
# scan ports and scan_clk are held in functional mode, and half a clk period keeps them timed
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# the tester drives and strobes every port within 2 ns of the 10 ns shift cycle
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# a neighbour's BUFx4 drives each input, and each output sees about 3 fF
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3.0

# kit macros
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

# the kit ships only an empty stub for this one
[[macro]]
name = "fakeram7_128x64"
model = ["tb/fakeram7_128x64.v"]

# lockup latches
# the stitch stage puts one on each chain hop between the ring and core clock trees
[[allow]]
what = "latch"
names = ["*_lockup"]
reason = "lockup latches on the scan hops between the ring and core trees, transparent while the launching clock is low, so the bit holds for half a shift cycle"

# scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops become scan flip-flops and are stitched into 16 chains after global placement"

[power]
workload = "test=workload,seed=1"
