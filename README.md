# UCIDMX

UCIDMX is the speculative CSI part-2 demultiplexer of one uplink pipeline of a 5G baseband accelerator.
It takes the demapper's LLRs for a PUSCH allocation that carries CSI, decodes CSI part 1 with a CRC-aided list-4 SC polar decoder, and meanwhile stores every other LLR with four candidate classifications.
The decoded part 1 selects a candidate, and the stored LLRs leave as two dense 16-LLR streams, CSI part 2 and UL-SCH, beside a part-1 report.
It is one hardened block in ASAP7 at 1.0 GHz, with 13 SRAM macros in an L-shaped outline, and a revision B whose outline loses a strip off the east edge.

Revision A (left) and revision B (right) after global route (runs grt-p4 and grt-p4b), placement density drawn over the cells: slot-buffer banks under the north edge with their pin channels kept free of cells (hatched), channel memory at the west edge, maps in the south arm, path memories east of the corner, the notch shaded.

<img src="runs/grt-p4.png" width="400" alt="revision A after global route"> <img src="runs/grt-p4b.png" width="400" alt="revision B after global route">

**Status: not signed off.** Pass-6 (`runs/pass-6.rst`) lays out the RTL of commit 71f2707, which mends two faults of the frozen RTL (the polar decoder's parity-check register and the slot-buffer release after an empty part-2 packet), with SDCs that scale the SRAMs' typical views by the kit's own corner ratios (1.51 late, 0.71 early). Both revisions are placed, have their clock trees, route globally with no overflow and are repaired on global-route parasitics with hold met at both corners: setup at SS is then -109.2 ps in revision A, on the part-1 report counters' carry chains behind the `step` register's wire, and -55.5 ps in revision B, on the maps' reads (rr-6, rr-6b). Revision A's detailed route leaves 2 router violations, one M2 spacing marker pair at the notch corner (route-6); its ECO, finish and sign-off have not run. **With that derate the maps' SRAM reads into the compactors miss by 69.6 to 97.1 ps after placement (sram-place; 98.9 ps in grt-6)**, each read 89.4 ps later than with the old derate, which the layout alone cannot close; they are listed in `signoff/pending`. The latest complete route is pass-5's, of the RTL before the mends and with the old derate (`runs/pass-5.rst`): its detailed route leaves 3 router violations (route-m3) and setup reads -111.4 ps at SS on its extracted wires (flow figure); the sign-off's timing on an earlier route of pass-5 read -157.7 ps (so-p5e-timing). An ECO after the detailed route does not close timing with this OpenROAD, which cannot route a routed database incrementally: a route of every net again undid the repairs (eco-p5-4), and swaps of threshold voltage left nets without complete wires (eco-m3-2). Earlier passes are recorded in `runs/pass-2.rst` to `runs/pass-5.rst`, and the open items in `signoff/pending`.

## Targets and results

Each figure names its run; `runs/README.rst` gives the commit of each run.
Every setup and hold figure below rests on the SRAMs' Liberty models, which have one typical view for all corners, so it is an estimate wherever a path starts or ends at a macro.
From pass-6 on, the SDCs scale those views by the kit's own corner ratios (1.51 late and 0.71 early, on-chip variation included, `constraints/func.sdc`); earlier runs used 1.10 and 0.90, which gave an SRAM read at SS about 89 ps less than the new derate (0.41 of the 218 ps typical read).

| target | requirement | result | run |
|---|---|---|---|
| core clock | 1.0 GHz at SS 0.63 V 100 C, hold at FF, 5% OCV | estimates on the typical-only SRAM models (see above); pass-6 with the kit-derived SRAM derate, on global-route parasitics after the repair stage: setup -109.2 ps (A, the report counters) and -55.5 ps (B, the maps' reads) at SS with hold met at SS and FF (rr-6, rr-6b); before that stage: setup -106.0 ps (A) and -90.8 ps (B) at SS, the maps' reads at -98.9 ps in A, hold -13.6 ps (A) and -10.8 ps (B) (grt-6, grt-6b), after the clock tree on placement estimates -237.4 ps (A) and -80.1 ps (B) with hold met (cts-6, cts-6b); before pass-6, with the old SRAM derate: sign-off on eco-p5-4 with the corrected SDCs (so-p5e-timing), on complete rerouted wires: setup -157.7 ps at SS, hold -4.9 ps at FF and -5.6 ps in shift mode, port skew 62.1 ps (2 of 1,973); pass-5 with M6 reduced over map 3, routed with 3 router violations (route-m3), before any ECO: setup -111.4 ps at SS and hold -10.7 ps at FF on its extracted wires (flow figures, read at the start of eco-m3-2), and -36.0 ps with hold met on global-route parasitics after the repair (rr-m3, an estimate); the Vt-swap ECO on it does not stand, because 1,914 of its nets had no complete wires (so-m3-timing), so its -92.4 ps at SS and -11.0 ps hold at FF (eco-m3-2, fin-m3) are not results; pass-5, revision A, routed (route-pass5) before any ECO repair, sign-off figures: setup -213.9 ps at SS (1,667 endpoints; the worst scan_in[8] against clk, a path the flow SDC does not time) and -34.2 ps at TT, hold -23.6 ps at FF, shift hold -109.3 ps at SS; on global-route parasitics after the repair of rr-pass5 -42.0 ps with hold met; pass-4 (RTL 4b651e8): after the tree and a repair with the corrected flow SDC, -18.1 ps (A) and -3.3 ps (B) setup at SS with hold met at FF on placement estimates; on global-route parasitics -695.3 ps (A) and -565.4 ps (B) with the stock router (detoured nets), and -62.0 ps (A) and -39.7 ps (B), hold -2.1 ps and -6.0 ps at FF, with its timing options (commit 27546f3); the reworked tree of cts-p5b on global-route parasitics -47.1 ps, hold -14.9 ps on scan inputs at SS. Routed: pass-4's tree after a detailed route bounded at nine passes and no repair since the global route, -326.4 ps setup at SS and -22.3 ps hold at FF on extracted parasitics (flow figures, eco-p4-td3); first pass: -328.8 ps setup at SS, -363.9 ps shift-mode hold (signoff-a6) | rr-6; rr-6b; grt-6; grt-6b; cts-6; cts-6b; so-p5e-timing; eco-m3-2; rr-m3; so-m3-timing; fin-m3; so-p5-timing; rr-pass5; repair-p4; repair-p4b; grt-p4; grt-p4b; grt-p4-td2; grt-p4b-td2; grt-p5b-td; eco-p4-td3; signoff-a6 |
| ingress rate | at least 16 LLRs a cycle | 16.0 for allocations of about 34 beats or more; missed for shorter allocations, which are accepted at about one every 33 cycles (the placement of part 2 for every candidate), and while part-1 recovery holds an allocation's first part-1 beat during the copy of the allocation before last (up to 33 + N/4 cycles after that allocation's last part-1 beat) or after a truncation | bench `test=workload`; the misses as the Ingress document (section Stall conditions) and the Part-1 rate recovery document (section Input holds) give them |
| verdict to first part-2 LLR | at most 8 cycles | 5 in the workload, met when the first 16 part-2 LLRs lie in the chosen candidate's first part-2 word and the word after it; missed for a spread part 2, because each further word that the first beat needs adds one cycle, or two when both of its halves hold part-2 LLRs (UCIDMX interface, section Timing at the ports); no recorded run measures a spread part 2 | bench `test=workload`, `test=ulsch_lead` |
| leaf loop | one cycle | one cycle on pass-3's placed database with estimated wires; not yet run on a routed database of the current RTL (route-a6's run timed out) | place-p3; signoff-a6 |
| global route | no overflow | pass-6: no overflow after 14 (A) and 13 (B) extra passes, setup -106.0 ps (A) and -90.8 ps (B) at SS on global-route parasitics before the repair stage (grt-6, grt-6b); pass-5: a repair on global-route parasitics after the route keeps no overflow and takes setup to -42.0 ps (A) and -94.1 ps (B) with hold met (rr-pass5, rr-pass5b); no overflow after 10 extra passes on both revisions, 71.3 and 68.6 min (grt-pass5, grt-pass5b); no overflow on both revisions after the tree (pass-4, 17 and 18 extra congestion passes); with the router's timing options (commit 27546f3) the detours no longer break timing, 83 min a stage at four threads against 54; the reworked tree of cts-p5b also routes with no overflow (18 extra passes) | grt-6; grt-6b; grt-pass5; grt-pass5b; grt-p4-td2; grt-p4b-td2; grt-p5b-td; grt-p4; grt-p4b |
| detailed route | no violation | pass-6, revision A, nine passes: 2 violations at the notch corner (M2 spacing), 87.9 min at 14 threads, 32.0 GB (route-6); pass-5 with M6 reduced by a further 0.15 over map 3, revision A, bounded at nine passes: 3 violations (two M2 markers at the notch corner, one M6 signal against VSS over map 0), 90.7 min at 14 threads and 30.1 GB (route-m3); before that reduction 535 violations, 532 of them over map 3 (M6 between the memory grid's via-stack pads), 87.8 min at 14 threads and 30.0 GB (route-pass5); pass-4 with the timing-driven global route, revision A, bounded at nine passes: 22,693 violations (169,321 after the first pass), all in 67 bins of 10 um around the L's inner corner, 4 h 53 min at 11 threads and 29.9 GB; route-p4 (stock global route): 156,352 after its first pass; first pass of the project: 7,542 router violations after 5 passes | route-6; route-m3; route-pass5; route-p4-td3; route-p4; route-a6 |
| decode of a 512-bit part 1 | about 2,000 cycles after the last part-1 LLR | 2,148 (C = 1,981 in the decoder) for the code that the reference model builds by polarization weight (N 512, A 53, E 1,024), whose 64 most reliable positions hold 25 even ones; C grows by one for each of them, so the code of TS 38.212 has its own count | bench `test=sizes` |
| cells | the planned 225,000 synthesized (corrected at RTL freeze); the sign-off's size check allows 1.5 times that in logic cells | 225,208 for the RTL of pass-6, 208 over the plan (20,230 of them buffers); 224,809 for pass-4 and pass-5 | synth-6; rtl-2; `runs/rtl-names.rst` |
| die area | at most 137,000 um2 (revision A), revision B's outline (116,920 um2) | 136,515.5 um2 and 116,919.9 um2, from the fixed outline | stitch-b-1 |
| utilization | 50% of the L (revision A), 55% (revision B) | 50.35% and 55.33% after stitching, in the chip's fixed outline | place-p4; place-p4b |
| SLVT share | at most 35% of cells | 12.5% (revision A) and 12.4% (revision B) after placement | place-p4; place-p4b |
| static IR drop | at most 3% per rail | the sign-off's check with the workload passes on the current grid (two-column stacks): 1.00% on VDD and 0.74% on VSS at 113.5 mW (TT), on pass-4's routed database | signoff-ir-p4; `runs/ir-grid.rst` |
| port budgets | west 400 ps, south 450 ps, east 500 ps, north 2 ns | in the SDCs, not yet judged after routing | |
| crossings | every crossing listed with its scheme | 8 of 8 items pass on pass-5's routed database (so-p5-logic); 8 of 9 items on pass-3's stitched database standing in for the final one, the ninth the stale pending row (removed) | so-p5-logic; crossings-s2 |
| make signoff time | at most 6 hours from a clean checkout | not yet measured end to end; pass-4 stages at four threads, two revisions and other runs side by side: synthesis 10.2 min, grid 4.9 min, global placement 8.6 min, place 62 to 65 min, clock tree 66 to 69 min (the reworked tree 77 min), global route 54 min (83 min with the router's timing options, commit 27546f3); first pass: detailed route 3.5 h, sign-off 3 h 16 min; pass-4's detailed route of revision A bounded at nine passes 4 h 53 min at 11 threads, with the violations at the L's corner not converging; pass-5 (both revisions, CI and sign-off checks side by side): global placement 13.7 min, place 74.6 min, tree 72.2 min and bounded repair 55.4 min (the repair had not been seen to end before) | pass-4; route-a6; signoff-a6; route-p4-td3; place-p5; cts-pass5 |
| sign-off | SIGNOFF PASS | on pass-5 with M6 reduced over map 3 after the Vt ECO (fin-m3, run so-m3-logic): size, structure, equiv, crossings and rtl pass; on pass-5's routed database before any ECO repair (route-pass5, runs so-p5-logic and so-p5-layout): size, structure, equiv, crossings, rtl, grid, placement and macros pass, antenna not applicable, lvs open (35 shorts where the router left its violations over map 3, 55 M2 shapes of the database missing from the GDS), the routing check stopped without a verdict; timing (so-p5-timing): parasitics, corners, sdc, constrained and exceptions pass, clocks open on 2 of 1,973 port registers (58.0 ps against 50 ps, clock slew passes), slack and electrical open (see core clock); DRC, function, power and ir not run; on route-a6 (run signoff-a6): design, bench, coverage (98.9% lines, 97.6% branches) and mutants pass; antenna, structure, placement, equiv, gate simulation, grid, parasitics, corners, power, ir, sdc, constrained, exceptions and macros pass but for pending rows left from before, now removed; rtl, slack, electrical (3,488 slew pins at SS), clocks (port skew 95.3 ps), crossings (112 unlisted, entries added since), lvs (81 shorts) and drc (18,984 M7 width markers at the grid's via stacks) are open, as are routing (the router's violations) and record; goals pass; the workload's power is 104.61 mW. On pass-4's routed database rtl passes (every output, next state, clock, reset and SRAM input matched, 8 of 136,570 points by random runs; signoff-rtl-p4), and power (113.5 mW) and ir pass (signoff-ir-p4) | so-m3-logic; so-p5e-timing; so-p5-logic, so-p5-layout, so-p5-timing; signoff-a6; mut-d273a11; early-a6; signoff-rtl-p4; signoff-ir-p4 |

## RTL freeze

The RTL was frozen at commit d273a11, and changed since only with a report as its reason: the equivalence check of run signoff-a6 found a register that synthesis had merged and array flops whose names did not pair with the RTL, and a later run of the check found pattern bits that synthesis had made constant (`runs/rtl-names.rst`, merged at commits 57375ed and fb6c60c; the new test case for the mutant that the packed arrays brought is in `tests/cases/crc_fail`).
The RTL of commit fb6c60c (224,106 cells after synthesis, against the specification's planned size of 225,000) is what pass-3 was laid out from. Its clock-tree run then found the enables of the descriptor queue's code slot 3 fed from the west pins across the L (-192.8 ps at SS, run cts-p3), so slot 3 now loads one cycle later from registers at the port (commit 4b651e8, `runs/rtl-names.rst`, section Descriptor staging; 224,809 cells, bench, coverage, mutants and the rtl check on the synthesized netlist pass). That RTL is the frozen RTL, and pass-4 and pass-5 are laid out from it.
Two faults found in it are mended at commit 71f2707, each with a test that fails before the mend (`runs/pass-6.rst`): the polar decoder XORed a parity-check bit into its parity register, so codes of TS 38.212 with two parity-check positions five apart decoded wrongly, and the slot-buffer release could pass the part-2 compactor after an empty part-2 packet, which overwrote unsent part-2 LLRs and hung the stream. Pass-6 is laid out from that RTL (225,208 cells after synthesis).
Revision B is laid out from revision A's synthesized netlist and has no synthesis of its own.
The outline is fixed with the chip (`doc/floorplan.rst`, section Outline), and the floorplan check compares the netlist's measured utilization with its targets.

## Sign-off

The project's sign-off is the installed `signoff` command, which the project needs and does not contain.
`signoff/ucidmx.toml` configures it for the block and includes `signoff/ucidmx.limits.toml`, the specification's limits, kept unchanged.
Only SIGNOFF PASS counts as signed off.
The project's own scripts cover what the command does not measure: the scan shift simulation through every chain, a four-state simulation in which no control output is unknown after reset, the SLVT share, the floorplan and scan targets, the leaf-loop path and the part-2 latency figure, and the SRAM clock arrivals (`make own-checks`).
The SDCs (`constraints/`) set no slew limit, so the clock slew at every clock-tree pin has no own check at any corner or mode; the sign-off's `clocks` check judges it against its own limit (in run signoff-a6, 9 clock pins over 60 ps at TT).
The block is one level, so its own timing is its flat timing.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model self-check and sizing sweep, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement and scan stitching with the floorplan check, and `signoff run --early` on that database |
| `make place` | synthesis and the flow through placement, into `build/ucidmx/` |
| `make gds` | the flow on to routing, GDS and the layout pictures |
| `make signoff` | both revisions from a clean checkout to GDS, side by side with their detailed routes taking turns; then for each the sign-off (`signoff/ucidmx.toml`, `signoff/ucidmx-b.toml`) and the project's own checks, revision B's with the pin comparison; then both revisions' hand-off views, written and checked |
| `make gds-b`, `make signoff-b`, `make pin-compare` | revision B's flow into `build/ucidmx-b/` from revision A's synthesized netlist, its sign-off and own checks, and the pin table of both revisions (`flow/revision_b.mk`) |
| `make congestion-map`, `make violation-map` | maps of the global router's overflow and of the detailed router's violations over the outline (`scripts/README.rst`) |
| `make handoff` | GDS, LEF abstract, Liberty models at SS, TT and FF, netlist, SPEF and the SDC of each mode from the final database, with their checks (`flow/handoff.mk`, `doc/handoff.rst`); `REVISION=b` for revision B |
| `make signoff ROUTE_DIRTY=1 GRT_CONGESTION_ITERATIONS=5 ROUTE_REPAIR=0 DRT_END_ITERATION=5` | the same as a first pass of an unclean design: the route stages carry on past overflow and violations and print them as misses, so that every later check gets a verdict (the settings of run route-a4) |
| `make own-checks-selftest` | feeds each own check a broken copy of a good input and fails if any check passes it (`scripts/README.rst`) |
| `python3 -m model.make_cases` | writes the test cases in `tests/cases/` |

Between the global and the detailed route, the `route_repair` stage (`flow/route_repair.tcl`) repairs slew, capacitance, setup and hold on global-route parasitics in a session of its own and routes the touched nets again, so that a change to the repairs does not rerun the hour-long global route. Its setup repair, like the ECO stage's, leaves buffer removal out, because an undone removal left nets that the router could not restore from the guides read with the database (GRT-0304, then GRT-0228, run rr-pass5b's first attempt).

Between the detailed route and the finish, the ECO runs as two stages (`flow/eco.tcl`): `eco_repair` repairs slew, capacitance, setup and hold on the routed database's extracted parasitics, puts a buffer at each signal port that meets logic directly, lets only new and resized cells move, routes the touched nets again globally and writes the repaired database; `eco` then routes it in detail in a session of its own, since one session with the timer and the router did not fit in 47 GB (eco-p5-2). `ECO_ROUNDS=0` passes the routed database through. The router here does not route a routed database incrementally (3.5 million violations in its first pass, eco-p5-3), so the route step removes every signal wire and routes all nets again from the guides; on route-pass5 that undid the repairs (setup -31.4 ps before the route, -157.7 ps after it, eco-p5-4, `runs/pass-5.rst`, section ECO in two sessions), so the stage does not yet close timing, and `ECO_MODE=vt` repairs setup by threshold-voltage swaps alone, checked to add, move or reshape no cell. Made in the repair session, with the global router's incremental state open, such swaps left 1,914 nets with no or partial wires (eco-m3-2, so-m3-timing), so the repair step now only lists them (`eco_swaps.txt`) and the route step applies them to the routed database by odb in a session without the timer or the router; that version has swapped cells on a placed database without a fault and has not yet run on a routed one, so the mode is not the default. With `ECO_COMPARE_ESTIMATES=1` the repair step prints the hold difference between each estimate and the extraction on the worst hold endpoints at FF, from which the clock-tree stage's hold margin of 15 ps is taken (route-pass5: the global route's estimate at most 20.5 ps optimistic, 3.2 ps at 5% of them).

`build/` holds every result and is not committed. A stage is redone when the content of its inputs or its command line changes (`scripts/stage.sh`), and it writes its wall time and peak memory beside its log; the thread count is on the command line, so keep `NUM_CORES` at its default of 4 (14 for the detailed route and the ECO, `DRT_CORES`, which take turns on a lock), or every stage reruns.
`make signoff ROUTE_DIRTY=1 GRT_CONGESTION_ITERATIONS=5 ROUTE_REPAIR=0 DRT_END_ITERATION=5` ran in a fresh clone of commit 7e40d4a with `build/` linked to the stage cache: it found synthesis through global route up to date and ran the detailed route (3.5 hours and 33 GB on its 8 threads, `DRT_CORES`), the finish, GDS and pictures (`runs/route-a6.rst`), then the sign-off (run signoff-a6, 3 h 16 min, a verdict at every check: SIGNOFF FAIL only on pending rows that predated route-a6, removed since, and OPEN on the rest) and the project's own checks (floorplan, scan shift through all 16 chains, reset unknowns and SLVT share 11.6% and part-2 latency of 5 cycles pass; clock arrival fails, with 6 of 13 SRAM clock pins more than 50 ps late at SS; the leaf loop gave no verdict in 35 minutes on the routed views and fails by time-out). From an empty cache the chain takes about 8 hours here (clock tree about 2 hours at 4 threads).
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
