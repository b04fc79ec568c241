include = ["signoff/ucidmx.limits.toml", "signoff/ucidmx.common.toml"]

# revision B is laid out from revision A's synthesized netlist
[files]
synth = "build/ucidmx/1_synth.v"
odb = "build/ucidmx-b/6_final.odb"
gds = "build/ucidmx-b/6_final.gds"

[frozen]
start = "build/ucidmx/6_final.odb"
keep = ["ports", "logic", "pins", "pin_order"]
except = ["rpt_*"]
reason = "the east edge moves in by the 64.8 um strip, so the rpt_ pins move with it and keep only their order"

# outline of revision B: the box of revision A less the 64.8 um strip, with its margin
[[goal]]
figure = "die_area_um2"
max = 116920

# Recorded only. The goal of 55% is a starting utilization, which make
# check-floorplan-b judges on the stitched database; this figure is that of
# the final layout.
[[goal]]
figure = "utilisation_pct"
