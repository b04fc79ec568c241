# UCIDMX

UCIDMX is the speculative CSI part-2 demultiplexer of one uplink pipeline of a 5G baseband accelerator.
It takes the demapper's LLRs for a PUSCH allocation that carries CSI, decodes CSI part 1 with a CRC-aided list-4 SC polar decoder, and meanwhile stores every other LLR with four candidate classifications.
The decoded part 1 selects a candidate, and the stored LLRs leave as two dense 16-LLR streams, CSI part 2 and UL-SCH, beside a part-1 report.
It is one hardened block in ASAP7 at 1.0 GHz, with 13 SRAM macros in an L-shaped outline, and a revision B whose outline loses a strip off the east edge.

![routed layout of the first pass to GDS (run route-a4, on the placement of place-a-4) with the placement density drawn over it: slot-buffer banks under the north edge, channel memory at the west edge, maps in the south arm, path memories east of the corner, the notch shaded](runs/route-a4-final.png)

**Status: not signed off.** The frozen RTL of commit d273a11 has been placed (run place-a-6) within the placement target, -7.6 ps at SS with ideal clocks, and its clock tree built (run cts-a6, -123.1 ps setup at SS after repair). The first pass to GDS (run route-a4) was made on the older placement and tree of place-a-4, as a first pass however dirty: the global route overflowed (6,459), the detailed route left 11,887 violations after five passes, and on extracted parasitics setup misses by 471.5 ps and hold by 416.6 ps. The causes are in the floorplan's map channels and the middle of the L, and in the clock tree's spread of register latencies (about 600 ps), see `runs/`. The synthesized size is far over the plan. Open items are listed in `signoff/pending`.

## Targets and results

Each figure names its run; `runs/README.rst` gives the commit of each run.

| target | requirement | result | run |
|---|---|---|---|
| core clock | 1.0 GHz at SS 0.63 V 100 C, hold at FF, 5% OCV | -7.6 ps at SS after placement (estimated wires, ideal clocks), within the placement target of -50 ps; on place-a-4 after the clock tree -287.4 ps setup and -211.2 ps hold (FF), and with global-route parasitics before repair -286.5 ps and -372.6 ps | place-a-6; cts-a4; grt-a4-2 |
| ingress rate | at least 16 LLRs a cycle | 16.0 | bench `test=workload` |
| verdict to first part-2 LLR | at most 8 cycles | 5 | bench `test=workload`, `test=ulsch_lead` |
| leaf loop | one cycle | one cycle, `scripts/leaf_loop.tcl` on the clock-tree database with estimated wires | cts-a1 |
| global route | no overflow | 1,934 overflow on the frozen RTL's tree, 5 congestion passes (6,459 on place-a-4's) | grt-a6; grt-a4-2 |
| detailed route | no violation | 11,887 router violations after 5 passes, three quarters M3 shorts in the overflowed regions | route-a4 |
| decode of a 512-bit part 1 | about 2,000 cycles after the last part-1 LLR | 2,148 (C = 1,981 in the decoder) | bench `test=sizes` |
| cells | about 50,000 planned, at most 150,000 synthesized | 223,757, missed | synthesis of place-a-6 |
| utilization | 50% of the L (revision A), 55% (revision B) | 50.22% and 55.23% after stitching | place-a-6 |
| SLVT share | at most 35% of cells | 12.6% after placement | place-a-6 |
| static IR drop | at most 3% per rail | the flow's own analysis with the tool's default activity (0.27 W) reads 23.9 mV of 0.63 V on VDD (3.8%); the sign-off figure with the workload is not yet recorded | route-a4 |
| port budgets | west 400 ps, south 450 ps, east 500 ps, north 2 ns | in the SDCs, not yet judged after routing | |
| sign-off | SIGNOFF PASS | lock, design, bench, coverage (98.9% lines, 97.6% branches) and mutants (30 of 30, 19 of 20 in control logic) pass on the frozen RTL, and the early check of constraints and taps passes on the stitched database of place-a-6; on route-a4 placement, antenna, structure, equiv and gate simulation pass; the rest is open | mut-d273a11, early-a6, route-a4 |

## RTL freeze

The RTL is frozen at commit d273a11: the files that `design.json` lists under `rtl/`, as that commit has them.
Its placement (run place-a-6) meets the placement target, and the reports since then call for floorplan, clock-tree and routing work rather than RTL changes.
From here on an RTL change needs a reason from a report, a review finding or a failing test, given in its commit message.
The outline derived from the frozen RTL's measured cells, taps and macros is in `doc/spec.rst`, section Outline.

## Sign-off

The project's sign-off is the installed `signoff` command, which the project needs and does not contain.
`signoff/ucidmx.toml` configures it for the block and includes `signoff/ucidmx.limits.toml`, the specification's limits, kept unchanged.
Only SIGNOFF PASS counts as signed off.
The project's own scripts cover what the command does not measure: the scan shift simulation through every chain, a four-state simulation in which no control output is unknown after reset, the SLVT share, the floorplan and scan targets, the leaf-loop path and the part-2 latency figure, and the SRAM clock arrivals (`make own-checks`).
The block is one level, so its own timing is its flat timing.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model self-check and sizing sweep, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement and scan stitching with the floorplan check, and `signoff run --early` on that database |
| `make place` | synthesis and the flow through placement, into `build/ucidmx/` |
| `make gds` | the flow on to routing, GDS and the layout pictures |
| `make signoff` | everything from a clean checkout to GDS, then `signoff run signoff/ucidmx.toml` and the project's own checks |
| `make signoff ROUTE_DIRTY=1 GRT_CONGESTION_ITERATIONS=5 ROUTE_REPAIR=0 DRT_END_ITERATION=5` | the same as a first pass of an unclean design: the route stages carry on past overflow and violations and print them as misses, so that every later check gets a verdict (the settings of run route-a4) |
| `make own-checks-selftest` | feeds each own check a broken copy of a good input and fails if any check passes it (`scripts/README.rst`) |
| `python3 -m model.make_cases` | writes the test cases in `tests/cases/` |

`build/` holds every result and is not committed. A stage is redone when the content of its inputs or its command line changes (`scripts/stage.sh`); the thread count is on the command line, so keep `NUM_CORES` at its default of 4, or every stage reruns from synthesis.
`make signoff` has not yet run end to end from a clean checkout: the first pass to GDS ran the stages one by one (`runs/route-a4.rst`), and on 8 threads its detailed route alone took 3.6 hours and 34 GB.
The flow needs OpenROAD, OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.

## Contents

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `tb/` | the self-checking top-level testbench and a model of the one SRAM that the kit ships without one |
| `model/` | the Python reference model, the case generator, the decode-cycle formula and the part-1 bank sweep |
| `tests/cases/` | test cases generated by the model |
| `constraints/` | `func.sdc` and `shift.sdc` for sign-off, `flow.sdc` for the flow's repair |
| `flow/` | synthesis settings and the Tcl stages of the flow |
| `scripts/` | the stage runner and the project's own checks |
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `doc/` | specification, interface, floorplan, clock tree, design review and the units' sections |
| `runs/` | the table of runs, their records and layout pictures |
