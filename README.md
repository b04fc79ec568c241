# UCIDMX

UCIDMX is the speculative CSI part-2 demultiplexer of one uplink pipeline of a 5G baseband accelerator.
It takes the demapper's LLRs for a PUSCH allocation that carries CSI, decodes CSI part 1 with a CRC-aided list-4 SC polar decoder, and meanwhile stores every other LLR with four candidate classifications.
The decoded part 1 selects a candidate, and the stored LLRs leave as two dense 16-LLR streams, CSI part 2 and UL-SCH, beside a part-1 report.
It is one hardened block in ASAP7 at 1.0 GHz, with 13 SRAM macros in an L-shaped outline, and a revision B whose outline loses a strip off the east edge.

Revision A of pass-7 after the finish stage (run fin-7, RTL 624920f), the last layout finished to GDS: slot-buffer banks under the north edge, channel memory at the west edge, maps in the south arm, path memories east of the corner, the notch empty.

<img src="runs/route-7-final.png" width="400" alt="revision A of pass-7, routed">

**Status: not signed off.**
The current RTL is that of commit ab67c84.
It holds the mends of the parity-check register and of the slot-buffer release (commits 71f2707, 272a58a and 624920f, each with its test in the testbench), pass-8's changes for timing and a reset tap of their own for the report's counters, and run fn-9 passes lock, design, bench (17 of 17), coverage and mutants on it.
Its layout is pass-9 (`runs/pass-9.rst`), which has reached the route repair on both revisions with no overflow (setup -18.0 ps at SS and hold 14.9 ps at FF on revision A, -12.4 ps and 9.1 ps on revision B, on estimated wires; rr-9, rr-9b); revision B's detailed route (route-9b) came down to 2 violations, both on M6 over map 3, and was stopped in its pass 53 with no database written; it has no routed database, GDS or sign-off verdict yet.
The last layout finished to GDS is pass-7's revision A (RTL 624920f, runs route-7, eco-7 and fin-7, `runs/pass-7.rst`). It leaves 59 router violations, and on its extracted wires the flow reads setup -105.0 ps at SS, hold -30.1 ps at FF and 405 pins over the slew limit at SS; its sign-off stopped before a verdict on drc, timing, clocks, power, IR drop, gatesim and mutants, and lvs failed with 7 shorts. Pass-7's revision B was not routed.
The last layout with sign-off figures is pass-6 (RTL 71f2707, `runs/pass-6.rst`).
**Pass-6's RTL still holds a serious bug**: its slot-buffer release is held for good when an allocation starts more than 1,024 words past the release or a truncated allocation's fallback part 2 lies beyond a buffer's length, and every port then stops. It must not be used, and its figures describe a layout of that RTL only.
Every miss is listed in `signoff/pending`.

## Targets and results

Each figure names its run; `runs/README.rst` gives the commit of each run.
Every setup and hold figure below rests on the SRAMs' Liberty models, which have one typical view for all corners, so it is an estimate wherever a path starts or ends at a macro.
From pass-6 on, the SDCs scale those views by the kit's own corner ratios (1.51 late and 0.71 early, on-chip variation included, `constraints/func.sdc`); earlier runs used 1.10 and 0.90, which gave an SRAM read at SS about 89 ps less than the new derate (0.41 of the 218 ps typical read).

| target | requirement | result | run |
|---|---|---|---|
| core clock | 1.0 GHz at SS 0.63 V 100 C, hold at FF, 5% OCV | missed. Pass-9 (current RTL), flow figures: after the route repair -18.0 ps (A) and -12.4 ps (B) at SS on global-route parasitics, the part-2 compactor's count into slot-buffer bank 0's address, hold 14.9 ps (A) and 9.1 ps (B) at FF (rr-9, rr-9b); after the clock tree and its repair -45.3 ps (A, a clock-gate enable in the UL-SCH compactor) and -40.3 ps (B), hold met at SS and FF (cts-9, cts-9b); after placement +4.9 ps (A) and -6.3 ps (B) with ideal clocks (place-9, place-9b). No extracted figure of pass-9 yet. Pass-7, revision A, flow figures on fin-7's extracted wires after the Vt ECO: setup -105.0 ps at SS (the input `in_desc_valid`), hold -30.1 ps at FF, with no hold repair after routing (fin-7). Sign-off figures exist only for pass-6, whose RTL holds the release bug: setup -102.2 ps at SS, hold -8.6 ps at FF and -10.6 ps in shift mode at SS (so-6-main) | rr-9; rr-9b; cts-9; cts-9b; place-9; place-9b; fin-7; so-6-main |
| ingress rate | at least 16 LLRs a cycle | 16.0 for allocations of about 34 beats or more; missed for shorter allocations, which are accepted at about one every 33 cycles (the placement of part 2 for every candidate), and while part-1 recovery holds an allocation's first part-1 beat during the copy of the allocation before last (up to 33 + N/4 cycles after that allocation's last part-1 beat) or after a truncation | bench `test=workload`; the misses as the Ingress document (section Stall conditions) and the Part-1 rate recovery document (section Input holds) give them |
| verdict to first part-2 LLR | at most 8 cycles | 5 in the workload, met when the first 16 part-2 LLRs lie in the chosen candidate's first part-2 word and the word after it; missed for a spread part 2: a first beat that needs a later word has no stated bound (UCIDMX interface, section Timing at the ports); no recorded run measures a spread part 2 | bench `test=workload`, `test=ulsch_lead` |
| leaf loop | one cycle | one cycle on the routed databases of pass-6, both revisions (own check `make leaf-loop`, read with estimated wires); not run on a later layout | own-6; own-6b |
| global route | no overflow | met on pass-9: no overflow after 12 extra passes on both revisions, setup -46.0 ps (A) and -38.5 ps (B) at SS on global-route parasitics before the repair stage, and none after it (grt-9, grt-9b, rr-9, rr-9b) | grt-9; grt-9b; rr-9; rr-9b |
| detailed route | no violation | missed. Pass-9, revision B at 14 threads: 2 violations on M6 over map 3 (a short and a spacing marker) from pass 37 to 53, where the route was stopped with no database written (route-9b); revision A not routed. Pass-7, revision A, passes 0 to 9 at 14 threads: 59 violations, 28 at x 190 to 200 um, y 110 to 130 um in the logic, 20 north-east of map 3 and 2 at the notch corner (104.2 min, 30.9 GB); revision B not routed | route-9b; route-7 |
| decode of a 512-bit part 1 | about 2,000 cycles after the last part-1 LLR | 2,148 (C = 1,981 in the decoder) for the code that the reference model builds by polarization weight (N 512, A 53, E 1,024), whose 64 most reliable positions hold 25 even ones; C grows by one for each of them, so the code of TS 38.212 has its own count | bench `test=sizes` |
| cells | the planned 225,000 synthesized (corrected at RTL freeze); the sign-off's size check allows 1.5 times that in logic cells | 224,748 for the current RTL, under the plan; the size check passes | synth-9; syn-9 |
| die area | at most 137,000 um2 (revision A), revision B's outline (116,920 um2) | 136,515.5 um2 and 116,919.9 um2, from the fixed outline | stitch-b-1 |
| utilization | 50% of the L (revision A), 55% (revision B) | 50.35% and 55.33% after stitching, in the chip's fixed outline | place-p4; place-p4b |
| SLVT share | at most 35% of cells | 13.8% on pass-7's revision A (34,822 of 252,199 cells in fin-7's netlist, after the ECO's 1,162 swaps) | own-7-slvt |
| static IR drop | at most 3% per rail | the sign-off's check passes only on pass-6's revision A: 1.08% on VDD and 0.97% on VSS at 110.9 mW (so-6-main); the flow's own estimate at its default activity reads 6.52% on VDD and 6.72% on VSS on pass-7's revision A (fin-7) | so-6-main; fin-7 |
| port budgets | west 400 ps, south 450 ps, east 500 ps, north 2 ns | in the SDCs, not yet judged after routing | |
| crossings | every crossing listed with its scheme | 8 of 8 items pass on pass-7's revision A (so-7-main) | so-7-main |
| make signoff time | at most 6 hours from a clean checkout | missed; not run end to end. Pass-9's stages at four threads, both revisions side by side: synthesis 9.5 min, scan to the grid 0.8 min, global placement 14.3 min, stitching 1.6 min, placement 38.4 min, clock tree 45.7 min, its repair 25.2 min, global route 49.8 min and route repair 20.0 min on revision A (16.3, 33.6, 46.9, 21.1, 53.0 and 18.4 min on B), 3 h 25 min from synthesis to revision A's route repair; the detailed route takes about 100 min at 14 threads and the routes of both revisions take turns, the hold ECO's route as long again where it changes a cell (probe eco-gcd), then the finish and a sign-off of up to 103 min (so-6-decks), so the chain takes well over 6 hours here | synth-9; place-9; place-9b; cts-9; cts-9b; grt-9; grt-9b; rr-9; rr-9b; eco-gcd; so-6-decks |
| sign-off | SIGNOFF PASS | not reached. Pass-9 (current RTL): lock, design, bench (17 of 17), coverage and mutants pass (fn-9), size passes and gatesim passes its 12 runs on the synthesized netlist (syn-9), and the early run on the stitched database passes lock, placement, exceptions, constrained and sdc (early-9); the checks of the final layout wait for its GDS. Pass-7, revision A, in subsets that the end of a session stopped: design, bench, coverage, lock, size, structure, placement, equiv and crossings pass, lvs fails with 7 shorts, and the rest has no verdict (so-7-fn, so-7-main, so-7-decks). Pass-6 (RTL with the release bug), revision A: every check passes or does not apply but slack, electrical (307 slew pins, 6 `scan_out` ports without a buffer), routing (1 marker), record, and goals, which reported an error because its figure comes from the bench, run in another subset (so-6-fn, so-6-main, so-6-decks) | fn-9; syn-9; early-9; so-7-fn; so-7-main; so-7-decks; so-6-fn; so-6-main; so-6-decks |

## RTL changes

The RTL was frozen at commit d273a11 and has changed since only for a recorded reason.

| commit | change | record |
|---|---|---|
| 57375ed, fb6c60c | registers that synthesis merged and array flops whose names did not pair with the RTL, found by the sign-off's equivalence check; pattern bits that synthesis made constant | `runs/rtl-names.rst` |
| 4b651e8 | code slot 3 of the descriptor queue loads one cycle later from registers at the port, for timing (the frozen RTL of pass-4 and pass-5) | `runs/rtl-names.rst`, section Descriptor staging |
| 71f2707 | the polar decoder no longer XORs a parity-check bit into its parity register; a first mend of the slot-buffer release, which held the release for good (mended again at 272a58a) | `runs/pass-6.rst` |
| 272a58a | the slot-buffer release keeps every need at or ahead of it (UCIDMX specification, section Ingress to slot buffer and selector) | `runs/pass-7.rst` |
| 6f156e3 | each part-1 report counter has its own step register, for timing | `runs/pass-7.rst` |
| 624920f | the selector assertion `sch_pointer_kept` allows an allocation that stores no LLR (no logic changed) | `runs/pass-7.rst` |
| c6b920c | pass-8's changes for timing in the descriptor queue, selector, compactors, part-1 report and part-1 recovery | `runs/pass-8.rst` |
| ab67c84 | the report's step registers and counters reset from a tap of their own, for timing; no cycle changes (the current RTL) | `runs/pass-9.rst` |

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

The flow's stages after placement are the clock tree and its repair, the global route, a repair on global-route parasitics (`flow/route_repair.tcl`), the detailed route, two ECOs on the routed database, the finish and the GDS.
The route repair runs in a session of its own, so that a change to the repairs does not rerun the hour-long global route, and like every later setup repair it leaves buffer removal out, because an undone removal left nets that the router could not restore from the guides (GRT-0304, then GRT-0228).
The first ECO (`flow/eco.tcl`, stages `eco_repair` and `eco`) times the routed database on its extracted parasitics and swaps cells on setup paths for their SLVT flavour alone, which keeps every cell's footprint and place; the swaps are applied to the routed database by odb, so every wire stays.
The second (`flow/eco_hold.tcl`, stages `eco_hold_repair` and `eco_hold`) repairs slew, capacitance and hold on the extracted wires with new and resized cells and moves only those cells; where it changes a cell, its route step removes every signal wire and routes the design again from its guides, which takes as long as the detailed route, and `ECO_HOLD_ROUNDS=0` passes the database through.
A route that kept the other wires stopped with a segmentation fault on the flow's example design (probe eco-gcd, `scripts/eco_route_probe.sh`, `runs/pass-9.rst`); the form of the script that tried it is that of commit ab67c84, and it is not kept as an option.
The second ECO has not yet run on a routed database of this design.
`ECO_MODE=route` in the first ECO, which repairs with new cells and routes every net again, is not used by pass-9; it last ran at commit 6172db4 (eco-p5-4, `runs/pass-5.rst`), where its repairs did not hold on the new wires.
`flow/regrid_trial.tcl` redraws the power grid of a placed database for a trial at global route and is not a flow stage; it last ran on pass-2 (`runs/ir-grid.rst`).

`build/` holds every result and is not committed. A stage is redone when the content of its inputs or its command line changes (`scripts/stage.sh`), and it writes its wall time and peak memory beside its log; the thread count is on the command line, so keep `NUM_CORES` at its default of 4 (14 for the detailed route and the ECO routes, `DRT_CORES`, which take turns on a lock), or every stage reruns.
Pass-8 is made with `make route_repair` and `make REVISION=b -o synth route_repair` side by side, then `make gds` and `make gds-b`, whose routes take turns.
A route that stops on its violations writes its database first; `ROUTE_DIRTY=1` carries on past them to a GDS, and `DRT_END_ITERATION` bounds the router's passes.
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
