Pass-6: two RTL mends and the SRAM derate
=========================================

Pass-6 lays out the RTL of commit 71f2707, which mends two faults of the frozen RTL, with SDCs that scale the SRAMs' typical views by the kit's own corner ratios (commit 6d1dd39).
It starts from synthesis, because the mends change the netlist.

Parity-check register
---------------------

TS 38.212, section 5.3.1.2 rotates the 5-bit register at every position and XORs the bit into y\ :sub:`0` only at an information position that is not a parity-check position; a parity-check position takes y\ :sub:`0` as its bit and leaves the register as it is.
The decoder's path state (``rtl/polar_dec.sv``) also XORed the bit at parity-check leaves, which sets y\ :sub:`0` to 0 there.
The specification stated the same rule and the model's encoder applied it, so the project's own cases agreed with the RTL.
The effect shows only when two parity-check positions lie five leaves apart, as in the code that TS 38.212 builds for A = 17, E = 56 (N = 64, parity-check positions 44, 49 and 50), where u\ :sub:`49` then depends on u\ :sub:`44`.

The XOR now takes data leaves only, in the RTL, the specification (section Part-1 decoding) and the model (encoder, list decoder and the self-check's single-path reference).
The model takes an explicit code for one allocation, and ``crc_fail`` ends with that standard code (information and parity-check masks as constants in the generator), payload 0x1cfc6 sent as noiseless LLRs.
Regenerating the cases changed the LLRs of ``crc_fail``, ``short``, ``truncate`` and ``workload``, whose codes also hold parity-check positions five apart; no expected report changed.

In a copy of the tree with the decoder of commit 43940e0 and the new cases (run pc-before), seven of eleven bench runs fail, ``crc_fail`` first at its sixth report (an A = 12, N = 32 code).
Built with a case of the standard code alone, the old decoder reports payload 0x1cbc6 with ``crc_ok`` low and the fallback candidate, tag 0x569 on both packets; at LLR magnitudes of 43 and more it reports 0x63c6, which a model with the old rule repeats exactly.
The payload 0x33c6 of the fault's first report was not reproduced with these LLRs.

Slot-buffer release
-------------------

The selector (``rtl/cand_select.sv``) moves ``sb_release`` to the nearer of the part-2 and UL-SCH compactors' needs, measured as distances from the current release.
That is right only while no need lies behind the release.
An empty part-2 job points at its own allocation's first word, which lies behind the release once the next allocation's start has been released to, so its distance read as nearly a whole lap and the release took the UL-SCH compactor's need, past the next allocation's unsent part-2 words.
With ``p2_ready`` low, ingress then wrote the next lap over them, and the part-2 compactor never launched again.

A need behind the release (a distance over 1,024 words) now holds the release where it is, and a candidate need behind the release wins the candidates' comparison, so it holds the release too.
A candidate whose first part-2 word has not arrived stood at ``sb_written``, which can lie past that word; it now stands at its allocation's first word.
Assertions in the selector check that the release never passes either compactor's pointer (an empty part-2 job aside), the first word of the UL-SCH packet not yet started, or the first part-2 word of a candidate still in the running.

The new bench run ``release`` (case ``release``) holds ``p2_ready`` low so that an allocation with an empty part 2 passes on ``sch_`` while the previous part-2 packet waits, and then keeps it low while ingress brings more than 1,024 further words of an allocation whose part 2 lies in its first 61 words.

======================================== ================================================================================
run (copy of the tree)                   ``release``
======================================== ================================================================================
release-before, selector of 43940e0      fails: ingress took all 36,800 stored LLRs of allocation 2 while its part-2 packet waited; then the time-out on ``p2_`` beat 16 of 136
release-nohold, the mend without the     fails at 781 ns on assertion ``release_checks[0].p2_start_kept``; without assertions it fails as release-before
hold
fn-6, commit 71f2707                     passes (3,559 cycles, 0.66 s), with the other 16 items of the bench
======================================== ================================================================================

The other eleven runs pass on the old selector, so only ``release`` catches the fault.
The second change (a candidate not yet arrived stands at its allocation's first word) was not reverted on its own, so no run shows what it alone prevents.

Function checks
---------------

Run fn-6 (``signoff run --only lock,design,bench,coverage,mutants -j 6``, commit 71f2707) passes all five checks: bench 17 of 17 items, coverage, and the mutants' two draws, with 18 mutants set aside by the tool's rule and redrawn.
The model's self-check (24 of 24) and the part-1 bank sweep pass.

Synthesis
---------

Run synth-6 gives 225,208 cells (20,230 of them buffers) in 10.8 min, 399 more than the frozen RTL's 224,809 and 208 over the specification's planned 225,000; the sign-off's size check allows 1.5 times the plan in logic cells.

SRAM derate
-----------

The four fakeram models have one typical view that every corner reads (a 218 ps read, 50 ps setup and hold).
The SDCs derated them by 1.10 late and 0.90 early with no basis.
They now scale them as the kit's LVT cells scale from TT (``scripts/corner_ratios.py``, first table entries):

=========================== =========== ===========
cell and arc                SS / TT     FF / TT
=========================== =========== ===========
BUFx4_ASAP7_75t_L rise      1.342       0.793
BUFx4_ASAP7_75t_L fall      1.434       0.759
DFFHQNx1_ASAP7_75t_L rise   1.398       0.760
DFFHQNx1_ASAP7_75t_L fall   1.442       0.747
=========================== =========== ===========

With the 5% on-chip variation on top, the macros' cell delays get 1.51 late and 0.71 early in every mode and at every corner, since one SDC serves all corners (a read of 329 ps late, against 240 ps before).
The RVT and SRAM-threshold cells of the kit slow more (up to 1.52 and 1.61 on the same entries), so the choice of LVT is an assumption about the macros' periphery, and the setup and hold times of the macros' inputs are not scaled.

On the stitched database of pass-6 (no repair, ideal clocks, placement parasitics, run sram-stitch), the worst setup at SS of the paths from each macro:

============================ ==========
from                         slack (ps)
============================ ==========
map 0                        -169.8
map 1                        -144.5
map 2                        -131.1
map 3                        -163.9
channel memory               -23.7
path memories                217.0 to 297.2
slot-buffer banks            258.7 to 398.6
============================ ==========

The maps' reads are the SRAM paths at risk: 20 cells after ``rd_out`` to the UL-SCH compactor's ``head_counts`` with the read at 329 ps.

Placement
---------

The placement stage now puts a BUFx4 at every signal port whose net meets logic, ``scan_clk`` included (702 ports; the ECO stage put 474 on route-pass5 and left ``scan_clk`` out, which the sign-off's ``port_buffers`` then listed).
Runs place-6 and place-6b (four threads each, side by side), SS, placement estimates, ideal clocks:

=============================== ============= =============
                                place-6 (A)   place-6b (B)
=============================== ============= =============
setup WNS (ps)                  -190.5        -49.5
setup TNS (ps)                  -5,521.2      -1,614.5
violating endpoints after       895           734
repair
cells                           235,868       234,626
cell area (um2)                 54,698        54,526
SLVT share                      13.0%         13.0%
stage time                      85.0 min      64.9 min
=============================== ============= =============

Revision A's worst path is again the part-1 report's ``step`` register into the carry chains of its 32-bit counters (``crc_fails[31]``, ``allocs[31]``, ``truncs[31]``): ``step`` drives four BUFx12f of wire (293.5 ps) before a chain of 20 OR gates (690 ps), so the placer left the register far from the counters; the chain alone fits the cycle.
In pass-5 that path limited revision B and not revision A; here it is the other way round.

.. code-block:: text

   u_p1_report.step/QN                       49.5
   wire7672 .. _347474_ (4 x BUFx12f_SL)    293.5
   rebuffer8449, _350733_ .. _350750_       1082.0   (20 OR2/OR3/OR4)
   u_p1_report.crc_fails[31]/D             1131.5   required 941.0, slack -190.5

The SRAM paths after the placement's repair, by the same script on place-6's database, with the new SDC (run sram-place) and with the SDC before commit 6d1dd39 (run sram-place-old); the worst path into each macro does not change, since it ends at the macro's pins:

============================ ================ ================ ============
macros                       reads, old (ps)  reads, new (ps)  into (ps)
============================ ================ ================ ============
map 0                        -7.7             -97.1            21.3
map 1                        5.8              -83.6            -4.9
map 2                        19.8             -69.6            34.8
map 3                        13.6             -75.8            100.6
channel memory               65.7             -23.7            486.0
path memories                310.5 to 387.3   221.2 to 298.0   150.7 to 207.0
slot-buffer banks            346.7 to 488.0   257.4 to 398.6   -25.1 to 17.6
============================ ================ ================ ============

Every read loses 89.4 ps, and the maps' reads miss by 70 to 97 ps with the new derate, on the way from ``rd_out`` through the candidate's word selection into the compactors' ``head_counts``; revision B's worst endpoints are the compactors' ``head_counts`` too (-49.5 ps at ``u_p2_compactor.head_counts[16]``), not traced further.
Clocking the maps earlier would take the time from their inputs, which have 34.8 ps or less on maps 0 to 2, so the reads cannot close by the tree alone.
Closing them needs a change to the RTL (for example a register between the map read and the compactors' head), which this pass does not make.

Clock tree
----------

The tree sessions (cts-6 and cts-6b, four threads each, side by side) and their bounded repairs give, on placement estimates with propagated clocks:

=============================== ============= =============
                                cts-6 (A)     cts-6b (B)
=============================== ============= =============
tree session                    36.6 min      34.4 min
repair session                  22.5 min      22.2 min
clk skew at SS (registers)      89.3 ps       88.8 ps
worst clock-tree slew           88.0 ps       125.3 ps
hold buffers                    7,260         7,613
setup WNS at SS (ps)            -237.4        -80.1
setup TNS at SS (ps)            -17,060.5     -2,433.6
setup WNS at FF (ps)            -15.7         37.0
hold WNS at SS / FF (ps)        11.5 / 14.7   15.3 / 14.8
=============================== ============= =============

Revision A's worst endpoint stays ``u_p1_report.crc_fails[31]`` behind the ``step`` wire.
The tree clocks the thirteen macros 15.4 to 34.2 ps before the registers' mean at SS, which gives the maps' reads about that much back.

Global route
------------

Both revisions route with no overflow (runs grt-6 and grt-6b, four threads each, side by side, the stage's reductions with M6 reduced over map 3):

=============================== ============= =============
                                grt-6 (A)     grt-6b (B)
=============================== ============= =============
extra passes to no overflow     14            13
wire length (um)                3,723,486     3,439,834
setup WNS at SS (ps)            -106.0        -90.8
setup TNS (ps)                  -9,493.4      -3,536.5
hold WNS (ps)                   -13.6         -10.8
stage time, peak memory         61.3 min,     55.5 min,
                                10.9 GB       10.5 GB
=============================== ============= =============

On global-route parasitics revision A's counters (``crc_fails[31]`` -106.0 ps) come within 8 ps of the maps' reads into the compactors' ``head_counts`` (-98.9 ps at ``u_p2_compactor.head_counts[16]``), which are revision B's worst (-90.8 ps).
The repair on global-route parasitics (``route_repair``) now uses a setup margin of 40 ps and slew and capacitance margins of 20%, from route-m3's extraction reading 75 ps worse than rr-m3's estimate on broadcast nets at 190 to 300 ps of slew (commit f82540c).

``runs/grt-6.png`` draws grt-6's database with its placement density (``scripts/layout_image.tcl``): slot-buffer banks under the north edge, the maps in the south-west, the path memories east of the corner, the notch dark.

Repair on global-route parasitics
---------------------------------

With the new margins (runs rr-6 and rr-6b, four threads each, side by side):

=============================== ============= =============
                                rr-6 (A)      rr-6b (B)
=============================== ============= =============
repair_design buffers           1,287         887
setup resized (of them Vt)      1,834 (1,492) 1,106 (786)
hold buffers                    465           670
setup WNS at SS (ps)            -109.2        -55.5
setup TNS (ps)                  -2,940.2      -1,784.0
endpoints below zero at SS      127           128
hold WNS at SS / FF (ps)        25.6 / 14.3   28.3 / 13.9
overflow                        0             0
stage time, peak memory         28.4 min,     22.4 min,
                                7.1 GB        6.8 GB
=============================== ============= =============

Revision A's ten worst endpoints are all the report counters (``crc_fails``, ``allocs``, ``truncs``, -67.0 to -109.2 ps), so its maps' reads are above -67.0 ps here; revision B's worst are the maps' reads into ``u_sch_compactor.head_counts`` (-55.5 ps).
Both repairs ended with RSZ-0062 (setup not repaired everywhere).
Revision A's detailed route from rr-6's database (run route-6, 14 threads, nine passes, 87.9 min, 32.0 GB) leaves **2 router violations**, both one M2 spacing marker of net3703 against an obstruction at the notch corner (x 272.58, y 159.88 um), where route-m3 also left its two M2 markers.
The stage stops with an error on any violation after it has written the database.

Detailed route of revision B
----------------------------

Revision B's detailed route from rr-6b's database (run route-6b, ``make detail_route-b DRT_END_ITERATION=9``, 14 threads, 95.6 min, 32.0 GB) leaves **98 router violations** after nine passes: 43 Short, 35 Metal Spacing, 13 end-of-line keep-out, 4 end-of-line spacing and 3 cut-spacing markers.
By their places in the router's report, 43 lie on M6 and V5 at x 80 to 110, y 10 to 30 um, over map 2 and map 1's east edge, where map 2's data words (``g_map[2].u_map_builder.map_data``) meet other nets, as over pass-5's map 3 before its M6 reduction (revision A's reduction is placed over its own map 3 and does not cover revision B's maps); 55 lie on M2, M3 and V3 at x 170 to 180, y 120 to 140 um, in the logic.
The places were read from the report, not looked at in a viewer.

ECO by threshold-voltage swaps
------------------------------

Both routed databases went through the ECO stage in its Vt mode (``ECO_MODE=vt``), started from the detailed route's database with ``make -o detail_route``, since that stage had stopped on its violations after writing it.
The repair step times the routed database on its extracted parasitics, swaps cells to their SLVT flavour on setup paths alone (``repair_timing -sequence vt_swap``, bound 600) and lists the swaps; the route step applies the list to the routed database by odb, with no timer and no router.

=============================== ============= =============
                                eco-6 (A)     eco-6b (B)
=============================== ============= =============
setup WNS at SS before (ps)     -102.2        -110.1
setup WNS at SS after (ps)      -102.2        -88.0
setup TNS before / after (ps)   -36,099.1 /   -40,170.9 /
                                -7,466.3      -9,376.5
endpoints below zero            1,353 / 332   1,267 / 402
hold WNS at FF (ps)             -8.6          -1.9
pins over the slew limit at SS  307           355
cells swapped (all LVT to SLVT) 874           505
repair step time, peak memory   22.3 min,     17.0 min,
                                11.5 GB       11.1 GB
=============================== ============= =============

All figures are the flow's, on the routed database's extracted parasitics with the flow SDC.
Revision B's worst endpoint after the swaps is the maps' read into ``u_sch_compactor.head_counts[10]`` (-88.0 ps). The swaps leave revision A's worst endpoint where it was: ``u_p1_report.crc_fails[31]`` at -102.2 ps, whose carry chain is already on SLVT cells, behind the ``step`` register's wire.
Hold at FF (-8.6 ps, ``u_cand_select.g_prefetch[3].word_data[84]`` into ``u_p2_compactor.word_data[84]``, in both ``clk`` and ``scan_clk``) and the slew misses (up to 64.3 ps over the 320 ps limit, at the inputs of the scan-enable tree's leaf buffers ``scan_en_leaf_6_*``, and on nets of the logic) are not repaired in this mode, which adds and resizes no cell.
A scratch script outside the repository counted the signal nets of two or more pins without any wire before and after the swaps: 253,245 nets and none without a wire in revision A, 251,451 and none in revision B; it does not trace the wires, which the sign-off's routing check does.

Finish and GDS
--------------

The finish stage on eco-6's database (run fin-6, 26.9 min, 16.4 GB) places the fillers, writes the final database, DEF and netlist, extracts the parasitics and times them with the flow SDC: setup -102.2 ps at SS (TNS -6,736.7 ps, ``u_p1_report.step`` into ``crc_fails[31]``), hold 7.8 ps at SS and -8.6 ps at FF (the path above), 307 pins over the slew limit, and the worst clock-tree slew 85.4 ps at a leaf buffer's input.
Its static drop at the tool's default activity, fed over all the top straps, is 4.80% on VDD and 4.46% on VSS (pass-5's fin-m3: 3.11% and 3.77%); the sign-off's ir check with the workload's power is the judge.
Standard-cell area is 56,944 um2 (43% of the core).
The GDS streamed in 0.9 min.
``runs/route-6-final.png`` draws the final database with its placement density (``scripts/layout_image.tcl``).

Revision B's finish on eco-6b's database (run fin-6b, 26.3 min, 14.9 GB): setup -88.0 ps at SS (TNS -9,344.4 ps, map 3's read into the UL-SCH compactor's ``head_counts``), hold 9.1 ps at SS and -1.9 ps at FF, 355 pins over the slew limit, the worst clock-tree slew 135.0 ps at the input of ``wire7510``, standard-cell area 56,614 um2 (50% of its core).
Its static drop at the tool's default activity is **7.10% on VDD and 7.24% on VSS**, over the specification's 5%; the sign-off's ir check, with the workload's power, has not been run on it.
``runs/route-6b-final.png`` draws its final database.

Sign-off of revision A
----------------------

The sign-off command ran on fin-6's database and GDS in three subsets side by side with their own output folders, not as one whole run: ``--only function`` (run so-6-fn, ``-j 3``), ``--only decks`` (so-6-decks, ``-j 2``) and ``--only logic,layout,timing,project`` (so-6-main, ``-j 5``).

- Function (so-6-fn): design, bench (17 of 17), coverage (98.9% of lines, 97.6% of branches), gatesim (24 of 24: each bench run on the synthesized and the final netlist from three random starts and all ones) and mutants (30 of 30 and 20 of 20 control mutants caught) pass.
- Decks (so-6-decks): the DRC deck on 286 of the die's 1,426 windows (103 min) and the lvs trace (0 shorts, 0 of 253,248 nets open, every port labelled) pass their items; each check fails only on its stale pending row, which named route-a6's faults and is now removed.
- Logic (so-6-main): size, structure, equiv and rtl (8 of 136,570 compare points by 20,000 random cycles) and crossings (8 of 8) pass.
- Layout (so-6-main): placement, macros, grid, power and static IR drop pass (1.08% on VDD and 0.97% on VSS against 3%); antenna is not applicable (the kit has no antenna rules).
  Routing fails on 1 router violation, an M2 spacing marker of ``net3703`` against the notch obstruction at (272.586, 159.885) um.
- Clocks (so-6-main): every item passes (port-register skew 38.4 ps at SS for ``clk`` against 50 ps, clock-pin slew 50.1 ps at TT against 60 ps), so the check fails only on its stale pending row, now removed.
- Constraints (so-6-main): sdc, constrained and exceptions pass (12 exceptions over 427 endpoints, each with its reason).
- Project (so-6-main): goals reports an error because the figure ``bench_ingress_llrs_per_cycle`` comes from the bench, which this subset left out (so-6-fn measured 16); record stays open, as no whole run has passed.
- Timing (so-6-main): parasitics and corners pass. Slack fails setup at SS in functional mode by 102.2 ps (312 of 93,657 endpoints, 6.7 ns in all; ``u_p1_report.step`` to ``crc_fails[31]``), hold at FF by 8.6 ps (6 endpoints; ``u_cand_select.g_prefetch[3].word_data[84]`` into ``u_p2_compactor.word_data[84]``) and shift-mode hold by 10.6 ps at SS, 1.1 ps at TT and 8.6 ps at FF (``ring_in_data`` inputs into ``u_ring_node.spare_data``, and the path above). Electrical fails on 307 pins over the slew limit at SS, 36 at TT and 34 at FF in both modes (worst ``scan_en_leaf_6_0/A``, 384.3 ps against 320 ps), and on 6 ``scan_out`` ports that meet logic with no buffer.

These agree with the finish stage's own figures on the same parasitics (setup -102.2 ps, hold -8.6 ps at FF, 307 slew pins at SS).

The project's own checks on fin-6 (run own-6) pass: floorplan, scan shift through all 16 chains, reset unknowns, SLVT share (13.8%), leaf loop, part-2 latency (5 cycles, from so-6-fn's report) and the SRAM clock arrivals at SS, TT and FF.
On fin-6b (run own-6b) floorplan, scan shift, SLVT share (13.6%), clock arrival at the three corners, leaf loop and the pin comparison with revision A pass; part-2 latency and reset unknowns were not run for it (revision B has revision A's RTL and bench).

Sign-off of revision B
----------------------

Revision B's subsets ``--only decks`` (so-6b-decks, ``-j 2``) and ``--only logic,layout,timing,project`` (so-6b-main, ``-j 3``) started beside revision A's and were killed by the kernel for memory, at about 04:21 and 04:59 UTC on 29 December: each command's own process held 13 to 15 GB, as revision A's did, which the plan of these runs had not counted.
Neither printed a verdict; so-6b-main had printed lock, size and structure as passing (79 listed latches).

The lvs check alone ran afterwards on fin-6b's GDS (run so-6b-lvs, ``--only lvs -j 1``, 485 s) and fails with 22 shorts, VDD to three signal nets, VSS to three others and signal nets to each other (``g_map[2].u_map_builder.map_data[53]`` to ``u_sch_compactor.selected_map_data[35]`` among them), where route-6b left its router violations; the other six items pass.
Revision B's DRC and its logic, layout and timing subsets have no verdict.

