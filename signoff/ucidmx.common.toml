design = "design.json"
patience = 4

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

# clock-domain crossings
# Drafted by the crossings check of run signoff-a6, which found them unlisted;
# functional mode only, since shift mode passed without entries. Each control
# crossing is a toggle handshake (rtl/cdc_handshake.sv): the request and the
# acknowledge each cross through a two-flop synchronizer, and the data is held
# in the source domain while a transfer is open.
[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl_crossing.acknowledge", "u_ctrl_crossing.request", "u_status_crossing.acknowledge", "u_status_crossing.request"]
modes = ["func"]
reason = "handshake toggles between clk and cfg_clk, each into a two-flop synchronizer (sync_2ff)"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_ring_reset_core_sync.first_stage", "u_ring_reset_sync.first_stage"]
modes = ["func"]
reason = "the ring's asynchronous reset, released through a synchronizer in each domain that it resets"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.first_stage"]
modes = ["func"]
reason = "the core's asynchronous reset, released through its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_status_crossing.held_data", "u_ctrl_crossing.held_data"]
to = ["u_status_crossing.target_data", "u_ctrl_crossing.target_data"]
modes = ["func"]
reason = "held_data loads only on the edge at which request toggles, and not again until the acknowledge of that toggle has come back through its synchronizer; target_data loads only when the synchronized request differs from acknowledge, so the word is steady from before the toggle until after it is taken"
