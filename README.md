# UCIDMX

UCIDMX is the speculative CSI part-2 demultiplexer of one uplink pipeline of a 5G baseband accelerator.
It takes the demapper's LLRs for a PUSCH allocation that carries CSI, decodes CSI part 1 with a CRC-aided list-4 SC polar decoder, and meanwhile stores every other LLR with four candidate classifications.
The decoded part 1 selects a candidate, and the stored LLRs leave as two dense 16-LLR streams, CSI part 2 and UL-SCH, beside a part-1 report.
It is one hardened block in ASAP7 at 1.0 GHz, with 13 SRAM macros in an L-shaped outline, and a revision B whose outline loses a strip off the east edge.

Revision A of pass-7 after the finish stage (run fin-7, current RTL): slot-buffer banks under the north edge, channel memory at the west edge, maps in the south arm, path memories east of the corner, the notch empty. Revision B of pass-7 is not yet routed.

<img src="runs/route-7-final.png" width="400" alt="revision A of pass-7, routed">

**Status: not signed off.** The current RTL (commit 6f156e3) mends the slot-buffer release a second time and gives each part-1 report counter its own step register. Its layout, pass-7 (`runs/pass-7.rst`), has passed the early sign-off and the floorplan check; both revisions have a global route with no overflow and a route repair (setup at SS on estimated wires -81.9 ps on revision A, on an ingress input, and -75.1 ps on revision B, on a report counter, with hold met, rr-7 and rr-7b). Revision A is routed to GDS (route-7, eco-7, fin-7): its detailed route leaves 59 router violations in two places of the logic, 26 of them shorts, and the finish stage's own figures on extracted wires are setup -105.0 ps at SS (the input `in_desc_valid` into `u_ingress.descriptors.ready`), hold -30.1 ps at FF (a scan input) and 405 pins over the slew limit at SS. Revision B's detailed route has not run. The sign-off of revision A's pass-7 was started and had not ended when this was written: design, bench (17 of 17), coverage, lock, size, structure, placement, equiv and crossings had passed, and lvs had failed with 7 shorts where the route left its violations (runs so-7-fn, so-7-main, so-7-decks, `runs/pass-7.rst`); no timing figure of the sign-off belongs to the current RTL yet. The latest layout with sign-off figures is pass-6's (`runs/pass-6.rst`, RTL 71f2707), whose release hangs on an allocation longer than the buffer and on a truncated allocation whose fallback part 2 lies beyond a buffer's length. Both revisions of pass-6 are routed to GDS after an ECO of SLVT swaps alone; revision A's detailed route leaves 1 router marker at the notch corner and revision B's 98. The sign-off of pass-6's revision A (runs so-6-fn, so-6-main, so-6-decks) passes the function, logic, placement, grid, power, IR drop, clock, constraint, drc and lvs checks, and fails setup at SS by 102.2 ps, hold at FF by 8.6 ps and in shift mode by 10.6 ps, the slew limit at 307 pins, port buffering at 6 `scan_out` ports and routing on that marker; revision B's lvs fails with 22 shorts and its other checks have no verdict. **With the SRAM derate from the kit's corner ratios, the maps' SRAM reads into the compactors miss by about 70 to 100 ps after placement on both passes**, and the layout alone cannot close them; the register that would (an RTL change) has not been made. Every miss is listed in `signoff/pending`; earlier passes are recorded in `runs/pass-2.rst` to `runs/pass-5.rst`.

## Targets and results

Each figure names its run; `runs/README.rst` gives the commit of each run.
Every setup and hold figure below rests on the SRAMs' Liberty models, which have one typical view for all corners, so it is an estimate wherever a path starts or ends at a macro.
From pass-6 on, the SDCs scale those views by the kit's own corner ratios (1.51 late and 0.71 early, on-chip variation included, `constraints/func.sdc`); earlier runs used 1.10 and 0.90, which gave an SRAM read at SS about 89 ps less than the new derate (0.41 of the 218 ps typical read).

| target | requirement | result | run |
|---|---|---|---|
| core clock | 1.0 GHz at SS 0.63 V 100 C, hold at FF, 5% OCV | missed; estimates on the typical-only SRAM models (see above). Pass-6, revision A, sign-off on the routed and extracted layout after the Vt ECO: setup -102.2 ps at SS (312 of 93,657 endpoints, -6.7 ns in all, the report counters), hold -8.6 ps at FF (6 endpoints) and in shift mode -10.6 ps at SS, -1.1 ps at TT, -8.6 ps at FF (so-6-main); revision B, flow figures on its extracted wires: setup -88.0 ps at SS (the maps' reads), hold -1.9 ps at FF (fin-6b); before the ECO -102.2 ps (A) and -110.1 ps (B), TNS -36.1 and -40.2 ns (eco-6, eco-6b); on global-route parasitics after the repair stage -109.2 ps (A) and -55.5 ps (B) with hold met (rr-6, rr-6b). Pass-7 (current RTL), not yet signed off: -105.7 ps (A) and -196.4 ps (B) at SS after the clock tree, hold met (cts-7, cts-7b); on global-route parasitics after the route repair -81.9 ps (A, the input `in_desc_valid`) and -75.1 ps (B, a report counter), hold 14.5 and 14.2 ps at FF (rr-7, rr-7b). Earlier passes, with the old SRAM derate: `runs/pass-5.rst` (sign-off -157.7 ps at SS on eco-p5-4, so-p5e-timing) | so-6-main; fin-6b; eco-6; eco-6b; rr-6; rr-6b; so-p5e-timing; cts-7; cts-7b; rr-7; rr-7b |
| ingress rate | at least 16 LLRs a cycle | 16.0 for allocations of about 34 beats or more; missed for shorter allocations, which are accepted at about one every 33 cycles (the placement of part 2 for every candidate), and while part-1 recovery holds an allocation's first part-1 beat during the copy of the allocation before last (up to 33 + N/4 cycles after that allocation's last part-1 beat) or after a truncation | bench `test=workload`; the misses as the Ingress document (section Stall conditions) and the Part-1 rate recovery document (section Input holds) give them |
| verdict to first part-2 LLR | at most 8 cycles | 5 in the workload, met when the first 16 part-2 LLRs lie in the chosen candidate's first part-2 word and the word after it; missed for a spread part 2: a first beat that needs a later word has no stated bound (UCIDMX interface, section Timing at the ports); no recorded run measures a spread part 2 | bench `test=workload`, `test=ulsch_lead` |
| leaf loop | one cycle | one cycle on the routed databases of pass-6, both revisions (own check `make leaf-loop`, read with estimated wires) | own-6; own-6b |
| global route | no overflow | pass-7: no overflow after 17 (A) and 11 (B) extra passes, setup -91.4 ps (A) and -107.6 ps (B) at SS on global-route parasitics before the repair stage, revision B with a further 0.15 off M6 over map 2 (grt-7, grt-7b-m2); pass-6: no overflow after 14 (A) and 13 (B) extra passes, setup -106.0 ps (A) and -90.8 ps (B) at SS on global-route parasitics before the repair stage (grt-6, grt-6b); pass-5: a repair on global-route parasitics after the route keeps no overflow and takes setup to -42.0 ps (A) and -94.1 ps (B) with hold met (rr-pass5, rr-pass5b); no overflow after 10 extra passes on both revisions, 71.3 and 68.6 min (grt-pass5, grt-pass5b); no overflow on both revisions after the tree (pass-4, 17 and 18 extra congestion passes); with the router's timing options (commit 27546f3) the detours no longer break timing, 83 min a stage at four threads against 54; the reworked tree of cts-p5b also routes with no overflow (18 extra passes) | grt-7; grt-7b-m2; grt-6; grt-6b; grt-pass5; grt-pass5b; grt-p4-td2; grt-p4b-td2; grt-p5b-td; grt-p4; grt-p4b |
| detailed route | no violation | missed: pass-7, revision A, passes 0 to 9 at 14 threads: 59 violations, 28 at x 190 to 200 um, y 110 to 130 um in the logic, 20 north-east of map 3 and 2 at the notch corner (104.2 min, 30.9 GB, route-7); revision B not yet routed. Pass-6, nine passes at 14 threads: revision A 2 violations, one M2 spacing marker pair of a net against the notch's obstruction (87.9 min, 32.0 GB, route-6); revision B 98, 43 on M6 over map 2 and 55 on M2 and M3 in the logic (95.6 min, 32.0 GB, route-6b). Earlier passes: `runs/pass-5.rst` and before | route-7; route-6; route-6b |
| decode of a 512-bit part 1 | about 2,000 cycles after the last part-1 LLR | 2,148 (C = 1,981 in the decoder) for the code that the reference model builds by polarization weight (N 512, A 53, E 1,024), whose 64 most reliable positions hold 25 even ones; C grows by one for each of them, so the code of TS 38.212 has its own count | bench `test=sizes` |
| cells | the planned 225,000 synthesized (corrected at RTL freeze); the sign-off's size check allows 1.5 times that in logic cells | 225,208 for the RTL of pass-6, 208 over the plan (20,230 of them buffers); 224,809 for pass-4 and pass-5 | synth-6; rtl-2; `runs/rtl-names.rst` |
| die area | at most 137,000 um2 (revision A), revision B's outline (116,920 um2) | 136,515.5 um2 and 116,919.9 um2, from the fixed outline | stitch-b-1 |
| utilization | 50% of the L (revision A), 55% (revision B) | 50.35% and 55.33% after stitching, in the chip's fixed outline | place-p4; place-p4b |
| SLVT share | at most 35% of cells | pass-7, revision A: 13.8% (34,822 of 252,199 cells) in fin-7's netlist after the ECO's 1,162 swaps (own-7-slvt); pass-6: 13.8% (revision A) and 13.6% (revision B) | own-7-slvt; own-6; own-6b |
| static IR drop | at most 3% per rail | the sign-off's check passes on pass-6's routed revision A: 1.08% on VDD and 0.97% on VSS at 110.9 mW (so-6-main); revision B has no sign-off figure, and the flow's own estimate at its default activity reads 7.10% on VDD and 7.24% on VSS (fin-6b, against 4.80% for revision A on fin-6) | so-6-main; fin-6b |
| port budgets | west 400 ps, south 450 ps, east 500 ps, north 2 ns | in the SDCs, not yet judged after routing | |
| crossings | every crossing listed with its scheme | 8 of 8 items pass on revision A's final netlist (so-6-main) | so-6-main |
| make signoff time | at most 6 hours from a clean checkout | missed, by the sum of pass-6's stage times; not run end to end. Revision A's stages at four threads (the detailed route at 14), beside revision B's: synthesis 10.8 min, scan to stitching 15.8 min, placement 85.0 min, clock tree 36.6 and repair 22.5 min, global route 61.3 min, route repair 28.4 min, detailed route 87.9 min, ECO 22.3 min, finish 26.9 min, GDS 0.9 min, together 6.6 hours before any sign-off check; the sign-off's runs on it took up to 103 min for the decks and over 100 min for timing, side by side | synth-6; place-6; cts-6; grt-6; rr-6; route-6; eco-6; fin-6; so-6-decks; so-6-main |
| sign-off | SIGNOFF PASS | not reached; pass-6, revision A, on fin-6 in three subsets (not one whole run): lock, design, bench (17 of 17), coverage (98.9% lines, 97.6% branches), gatesim (24 of 24), mutants, size, structure, equiv, rtl, crossings, placement, macros, grid, power, ir, parasitics, corners, clocks, sdc, constrained, exceptions, drc (286 of 1,426 windows) and lvs pass; antenna, frozen, rebuilt, levels and faults are not applicable; slack and electrical are open (see core clock; 307 slew pins at SS, 6 `scan_out` ports without a buffer), routing is open on 1 router marker at the notch corner, record is open, and goals reports an error in that subset because its figure comes from the bench, which ran in another subset (16 LLRs a cycle, so-6-fn). Revision B: lvs fails with 22 shorts where its detailed route left violations (so-6b-lvs); its other checks have no verdict, because their runs were killed for memory | so-6-fn; so-6-decks; so-6-main; so-6b-lvs |

## RTL freeze

The RTL was frozen at commit d273a11, and changed since only with a report as its reason: the equivalence check of run signoff-a6 found a register that synthesis had merged and array flops whose names did not pair with the RTL, and a later run of the check found pattern bits that synthesis had made constant (`runs/rtl-names.rst`, merged at commits 57375ed and fb6c60c; the new test case for the mutant that the packed arrays brought is in `tests/cases/crc_fail`).
The RTL of commit fb6c60c (224,106 cells after synthesis, against the specification's planned size of 225,000) is what pass-3 was laid out from. Its clock-tree run then found the enables of the descriptor queue's code slot 3 fed from the west pins across the L (-192.8 ps at SS, run cts-p3), so slot 3 now loads one cycle later from registers at the port (commit 4b651e8, `runs/rtl-names.rst`, section Descriptor staging; 224,809 cells, bench, coverage, mutants and the rtl check on the synthesized netlist pass). That RTL is the frozen RTL, and pass-4 and pass-5 are laid out from it.
Two faults found in it are mended at commit 71f2707, each with a test that fails before the mend (`runs/pass-6.rst`): the polar decoder XORed a parity-check bit into its parity register, so codes of TS 38.212 with two parity-check positions five apart decoded wrongly, and the slot-buffer release could pass the part-2 compactor after an empty part-2 packet, which overwrote unsent part-2 LLRs and hung the stream. Pass-6 is laid out from that RTL (225,208 cells after synthesis). Its release mend held the release for good when an allocation began more than 1,024 words past it or a truncated allocation's fallback part 2 lay beyond a buffer's length, so both hung; commit 272a58a mends the release again (UCIDMX specification, section Ingress to slot buffer and selector), with two cases that hang before it (`release_long`, `release_truncate`, played by bench run `release`). Commit 6f156e3 gives each part-1 report counter its own step register, for timing only. Pass-7 lays out the RTL of these commits (`runs/pass-7.rst`).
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

Between the detailed route and the finish, the ECO runs as two stages (`flow/eco.tcl`), the repairs with the timer and the route in a session of its own, since one session with the timer and the router did not fit in 47 GB (eco-p5-2). In the default Vt mode (`ECO_MODE=vt`), `eco_repair` times the routed database on its extracted parasitics, swaps cells on setup paths for their SLVT flavour alone, checked to add, move or reshape no cell, and lists the swaps (`eco_swaps.txt`); `eco` applies the list to the routed database by odb, without the timer or the router, so every wire stays. On pass-6 this took setup TNS at SS from -36.1 to -7.5 ns in revision A (874 swaps) and from -40.2 to -9.4 ns in B (505), left the worst endpoints, hold and slew as they were, and the swapped GDS of revision A passed the sign-off's lvs trace with no open or short (eco-6, eco-6b, so-6-decks). `ECO_MODE=route` repairs slew, capacitance, setup and hold with new and resized cells, buffers each signal port that meets logic, and routes every net again from the guides, because the router here does not route a routed database incrementally (3.5 million violations in its first pass, eco-p5-3); on route-pass5 the new wires undid the repairs (setup -31.4 ps before the route, -157.7 ps after it, eco-p5-4, `runs/pass-5.rst`, section ECO in two sessions), so it is not the default. `ECO_ROUNDS=0` passes the routed database through. With `ECO_COMPARE_ESTIMATES=1` the repair step prints the hold difference between each estimate and the extraction on the worst hold endpoints at FF, from which the clock-tree stage's hold margin of 15 ps is taken (route-pass5: the global route's estimate at most 20.5 ps optimistic, 3.2 ps at 5% of them).

`build/` holds every result and is not committed. A stage is redone when the content of its inputs or its command line changes (`scripts/stage.sh`), and it writes its wall time and peak memory beside its log; the thread count is on the command line, so keep `NUM_CORES` at its default of 4 (14 for the detailed route and the ECO, `DRT_CORES`, which take turns on a lock), or every stage reruns.
Pass-7's revision A was made with `make route_repair`, `make detail_route DRT_END_ITERATION=9` (which stops on its violations after writing the routed database) and `make -o detail_route gds`; revision B with `make REVISION=b -o synth route_repair`. Pass-6's databases were made through the detailed route with `make detail_route DRT_END_ITERATION=9` and `make detail_route-b DRT_END_ITERATION=9`; both routes stopped on their violations after writing the routed database, and the ECO, finish and GDS then ran with `make -o detail_route gds ECO_MODE=vt` (for revision B, `make REVISION=b -o synth -o detail_route gds ECO_MODE=vt`; the Vt mode is now the default). From a clean checkout, `make signoff ROUTE_DIRTY=1 DRT_END_ITERATION=9` carries on past those violations; the global routes had no overflow, so `ROUTE_DIRTY` changes only the stage records there. The sign-off of pass-6 ran as `signoff run` subsets side by side (runs so-6-fn, so-6-main and so-6-decks, `runs/pass-6.rst`), not as the whole `make signoff`; revision B's subsets were killed for memory beside them (so-6b-main, so-6b-decks), because each command's own process held 13 to 15 GB.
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
