include = ["signoff/ucidmx.limits.toml", "signoff/ucidmx.common.toml"]

[files]
synth = "build/ucidmx/1_synth.v"
odb = "build/ucidmx/6_final.odb"
gds = "build/ucidmx/6_final.gds"
