include = ["signoff/ucidmx.limits.toml", "signoff/ucidmx.common.toml"]

# revision B is laid out from revision A's synthesized netlist
[files]
synth = "build/ucidmx/1_synth.v"
odb = "build/ucidmx-b/6_final.odb"
gds = "build/ucidmx-b/6_final.gds"

# Logic is not kept here. Each revision stitches its scan chains by its own
# placement, and against revision A's stitched database 43,037 registers
# differed (run stitch-b-1). The equiv check compares the final netlist with
# files.synth, revision A's netlist, with scan_en held low.
[frozen]
start = "build/ucidmx/6_final.odb"
keep = ["ports", "pins", "pin_order"]
except = ["rpt_*"]
reason = "the east edge moves in by the 64.8 um strip, so the rpt_ pins move with it and keep only their order"

# revision B's die box: revision A's box less the 64.8 um strip, with its margin (386.64 x 302.40 um)
[[goal]]
figure = "die_area_um2"
max = 116920

# The 55% starting utilization of revision B's L is judged by make
# check-floorplan-b on the stitched database, and not here: the sign-off's
# utilisation_pct divides by the core's bounding box, notch included. On
# revision A's stitched database of the flow at commit d70937a it gave 40.19%,
# where the floorplan check gave 50.23%.
