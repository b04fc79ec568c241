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

# scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops become scan flip-flops and are stitched into 16 chains after global placement"

[power]
workload = "test=workload"
