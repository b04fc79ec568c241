Pass-5: routability seen by the global placer
=============================================

Revision A's detailed route of pass-4 (route-p4-td3, ``grt-td.rst``) left 22,693 router violations after nine passes, all in 67 bins of 10 um west of the notch's corner, where the part-1 banks' entry selection stands.
Pass-5 changes how the global placer judges routability, so that it spreads that logic, and keeps the floorplan of pass-4.

Cause
-----

``make guide-usage`` (``scripts/guide_usage.py``, commit c72073a) sets route-p4-td3's guides beside the router's markers.
In each 10 um bin it divides the guides' length along each layer by the length of the bin's tracks, so the figures count the one-gcell patches at pins and vias too and can pass the router's capacity.

.. code-block:: text

   guide usage: 1153 bins of 10 um, 1086 clean, 31 with 100 or more markers
   layer  capacity  clean   10%   50%   90%   99%  100%   failing   10%   50%   90%   99%  100%
   M2         0.48         0.00  0.39  0.57  0.66  0.73            0.68  0.75  0.83  0.84  0.84
   M3         0.81         0.00  0.40  0.63  0.78  0.85            0.89  0.95  1.02  1.07  1.07
   M4         0.74         0.00  0.30  0.61  0.76  0.89            0.86  0.91  0.99  1.01  1.01
   M5         0.84         0.01  0.07  0.37  0.64  0.72            0.82  0.90  0.98  0.99  0.99
   M6         0.89         0.02  0.21  0.56  0.89  1.01            0.95  1.01  1.07  1.13  1.13
   M7         0.88         0.00  0.02  0.13  0.48  0.78            0.72  0.83  0.88  0.91  0.91

The failing bins use M3 and M5, the vertical layers that every via stack from the pins crosses, well beyond anything that routed clean, and M4 and M6 at the top of the clean range.
The guides overstate the router's demand (their patches are not in the router's units, and the global route reported no overflow where they read over 1.0), and the script divides by the whole bin's tracks, so a bin that is half notch or macro reads low.
The table therefore ranks bins and does not give the router's capacity; the reductions below were set by the overflow that they give on pass-4's placement.
Of the guides' length in the box x 170 to 250 um, y 140 to 180 um, at most 4% on any layer (M7) belongs to nets without a pin in the box, so the box is crowded by its own cells' nets and not by traffic across the L.
Its hottest nets are eleven-pin select lines, each driving ten OA33x2 over 10 to 70 um, and the box holds no register.

The placed database of pass-4 puts 30 to 40% cell area and 15 to 18 pins per um2 in the box, no denser than elsewhere.
Global placement runs at its minimum feasible density of 0.61 everywhere, so the entry selection gets the same area for each cell as any other logic although it needs about twice the wiring.
The placer's routability mode, with its default estimate, found 19.6% of its tiles over capacity but inflated the cells by 0.84% in all (``3_1_global_place`` log of pass-4).

Trials
------

Each trial ran global placement with a changed copy of ``flow/global_place.tcl`` on pass-4's grid database, then scan stitching, legalization and a global route without rip-up at reductions of 0.50, 0.35, 0.40, 0.30, 0.25 and 0.25 on M2 to M7, four threads, on 27 December from 06:52 UTC.
That route's model was chosen to keep less of each layer than the failing bins had used (above), and on pass-4's own placement (run base0) its overflow falls where route-p4-td3 failed.
A trial is judged by that route's overflow and the map of it, before any rip-up, since rip-up at these reductions took about ten minutes a pass on pass-4's placement.

======== =============================================== =========== =========== ============ ===================================
run      global placement                                inflation   overflow    worst 10 um  where the worst bins lie
                                                                                 bin (H)
======== =============================================== =========== =========== ============ ===================================
base0    pass-4's (default estimate)                     +0.8%       128,831     1,964        x 180-220, y 140-180 (the box)
C25      hard blockages over a quarter of the box        +0.1%       104,098     1,946        x 190-220, y 130-160
B46      partial blockage of 46% over the box            +0.5%       107,284     2,403        x 210-250, y 110-140
A1       routability judged by the global router at      +11.3%      52,611      593          x 220-240, y 110-150; notch corner;
         the route's reductions                                                               map 3's pins
======== =============================================== =========== =========== ============ ===================================

The worst bin counts horizontal overflow.
Counting both directions, as the congestion map ranks its bins, it falls from 1,997 (base0) to 1,099 (A1), and A1's worst bin is then the one at the notch corner (x 270 to 280, y 150 to 160: 558 horizontal and 541 vertical, where base0 had none).

A blockage only moves the entry selection: the placer fills the ground next to it at the same density, and the crowding follows (C25 and B46).
The placer does honour a partial blockage, as a fixed area of (1 - 0.46) of the box in B46's figures, so the floorplan's density cap over the decoder stands.
With the global router as its estimate and the route's reductions (A1), the placer inflates the cells where the route overflows, by 5,097 um2 in all.
Its target density for the rest rose to 0.75 by the seventh routability pass, as the sign-off command's notes on closing warn, and it then went back to the pass of least congestion (0.676) and ended with ``GPL-0089 Routability finished. Reverting to minimal observed routing congestion, could not reach target``.
Legalized, the 10 um bins hold a median of 0.49 and at most 0.66 of their rows in cells (0.45 and 0.62 on pass-4's placement).
The model acts through the horizontal layers: its vertical overflow was 722 in its first pass and under 16 in the others, and in the judge routes M2, M4 and M6 lose half to two thirds of their overflow while M3 (489 to 515) and M5 (279 to 470) gain a little.
The worst bin then falls to 593, and the 8,694 cells that pass-4's placement had put in the box (1,011 um2) spread from 29 to 89 bins of 10 um for nine tenths of them.

.. image:: place-p5-base0-congestion.png
   :width: 100%

.. image:: place-p5-a1-congestion.png
   :width: 100%

The first four trials of the morning (the global router as estimate, with and without the new reductions, and partial blockages of 25% and 20%) ran pass-4's own placement script by a fault in the trial script, which copied the changed script from the wrong folder; their logs matched pass-4's line for line and they were stopped and not counted.

Kept
----

A1's setting is the flow's from commit 9bd6067: ``flow/global_place.tcl`` sets the reductions above before global placement and runs it with ``-routability_use_grt``.
The floorplan, the density target and the padding stay as in pass-4.

Flow run
--------

Pass-5 ran through make from global placement (commit 9bd6067 for global placement, scan stitching and placement; the clock tree and global route at commit 7bdeb70, which splits the clock-tree stage into a tree session and a bounded repair, ``runs/cts-p7.rst``), four threads, beside revision B's run, CI and sign-off checks, on 27 December from 07:20 UTC.
Its runs are named place-p5, cts-pass5 and grt-pass5 (revision B: place-p5b, cts-pass5b, grt-pass5b), since cts-p5 to cts-p7 were tree trials on pass-4's placement.
Global placement wrote trial A1's database byte for byte, and revision B's that of trial BA1.

=============================== ============= ============= ============= =============
placement, SS, placement        place-p4      place-p5      place-p4b     place-p5b
estimates
=============================== ============= ============= ============= =============
setup WNS (ps)                  -28.0         -21.9         -10.5         -97.1
setup TNS (ps)                  -155.8        -46.2         -22.4         -1,258.9
cells                           232,826       234,403       --            233,342
cell area (um2)                 54,391        54,579        54,284        54,430
stage time                      65.1 min      74.6 min      62.1 min      73.0 min
=============================== ============= ============= ============= =============

Revision B's worst path is the part-1 report's step into the carry chain of ``truncs[31]``: ``u_p1_report.step`` drives three BUFx12f of wire before the first of 17 OR gates, which the clock-tree repair of cts-p7 also could not shorten (``runs/cts-p7.rst``).
Revision A's repair ended on the same endpoint.

The tree session of revision A (cts-pass5, 72.2 min, 7.9 GB) gives, before its repair, on placement estimates:

.. code-block:: text

   clk slow: 43998 registers, late arrival 397.7, p1 414.1, median 441.5, p99 488.3, max 493.6 ps, skew 95.9 ps
   clk typical: 43998 registers, late arrival 313.1, p1 325.3, median 346.6, p99 392.4, max 397.0 ps, skew 83.9 ps
   worst clock-tree slew 181.6 ps at clkbuf_leaf_160_core_clk/A
   clock-pin slew at typical: 47357 sinks, 0 over 60 ps
   lockup latches: 78, clock-pin slew at TT 11.8 to 18.2 ps, median 14.9 ps, 0 over 60 ps
   scan_clk at FF: ring median 290.6 ps, core median 295.8 ps and mean 299.1 ps, ring less core median -5.1 ps

The 13 SRAM clock pins arrive 10.1 to 34.4 ps before the registers' mean at SS, and the 1,943 port registers' mid arrivals lie between 391.1 and 442.5 ps against a mean of 414.8 ps after nine delay buffers.

Its repair session (55.4 min, 6.0 GB) ended both repairs with warnings (RSZ-0062, RSZ-0064), on placement estimates:

============================== ============== ============== ==============
after the tree's repair        repair-p4      cts-p7a        cts-pass5
============================== ============== ============== ==============
placement                      pass-4         pass-4         pass-5
setup WNS / TNS at SS (ps)     -18.1 / -58.3  -67.2 / -1,783 -97.3 / -9,200
hold WNS at SS / FF (ps)       -- / 14.9      13.1 / 8.5     -65.0 / -27.8
hold buffers                   --             7,769          8,008
============================== ============== ============== ==============

The worst setup path runs from reset tap 0 (``g_reset_tap[0].u_reset_tap.u_flop``) through twelve wire and slew buffers into the enable of a clone of the ingress descriptor's allocation-entry clock gate, launched at 436.6 ps and captured at 338.9 ps, so the gate's early clock costs 97.7 ps. It is the class of pass-2's worst path (a clock-gate enable of ingress's descriptors, the gate clocked ahead of its registers), now fed from a reset tap rather than from ``in_desc_valid``.
The hold repair stopped at -63.5 ps on ``u_ring_node.ring_out_data[6]/SI``, a scan hop from the core into the ring at SS, where the ring's LVT tree, balanced at FF, lands after the SLVT core (review CK-12); at FF the worst is ``scan_in[0]`` into ingress's ``pack_buffer[234]/SI`` (-27.8 ps).
Neither was taken further in this pass; the global-route stage does not repair (``ROUTE_REPAIR = 0``), so both go to the ECO stage or to the tree.

Revision B's tree (cts-pass5b, tree 63.8 min and 8.2 GB, repair 28.8 min and 6.2 GB) meets hold at both corners (16.7 ps at SS, 10.4 ps at FF, 7,737 hold buffers) and misses setup by 162.2 ps at SS (TNS -3.8 ns), again on the step into the carry chain of ``truncs[31]``.
Its registers lie at a median of 428.2 ps at SS, one clock pin is over 60 ps at TT, its 95 lockup latches see 12.4 to 18.5 ps, its port registers' mid arrivals lie within 25.4 ps of the registers' mean, and its ring is 4.5 ps ahead of the core on ``scan_clk`` at FF.
The carry chain's path is not the tree's: ``u_p1_report.step`` stands far from the counters it enables, and synthesis built the increment as a chain of 17 OR gates (``runs/cts-p7.rst``), so its fix is in placement or in synthesis of the frozen RTL, and neither was tried.

Global placement now takes 13.7 minutes and 5.8 GB in the flow (pass-5's stage), against about 9 minutes and 3.0 GB without the global router.
At four threads it repeats exactly: the flow's stage wrote the same database as trial A1.
The placer's global route takes the unbuffered ``scan_en`` and the core clock as single nets of 45,168 and 13,874 pins.

Revision A's global-route stage (grt-pass5, stage script of the flow with its own reductions, the router's timing options, no repair) reached no overflow after 10 extra passes, 3,648,353 um of wire, in 71.3 minutes with a 10.8 GB peak (36 min 19 s in the router).

============================== ============== ============
global-route parasitics        grt-p4-td2     grt-pass5
============================== ============== ============
extra congestion passes        17             10
overflow                       0              0
wirelength (um)                3,642,457      3,648,353
setup WNS at SS, clk (ps)      -62.0          -59.4
setup TNS at SS (ps)           -3,628.4       -3,321.4
hold, clk, SS / FF (ps)        9.9 / -2.1     13.8 / -13.2
hold, scan_clk, SS / FF (ps)   9.0 / -2.1     -81.5 / -41.7
worst clock-tree slew (ps)     161.0          178.6
guide bins at a failing use    57             0
``make route-risk`` bins       44             18
============================== ============== ============

No 10 um bin of its guides reaches route-p4-td3's failing use on M3 to M6.
``make route-risk`` still fails with 18 bins of 400 or more, against 44 on grt-p4-td2, the worst now the notch corner (1,009 in both directions, x 270 to 280, y 150 to 160) against 2,224 in the box before; six of them lie over map 3's pin edge and ten on the spread entry selection between x 200 and 240.
By pass-4's bins, the detailed route is expected to leave violations in some of them, far fewer than route-p4-td3's 22,693; it has not run.
The worst setup path is the part-1 report's ``step`` into ``crc_fails[31]``, a carry chain of the same kind as ``truncs[31]``, and the worst hold paths are scan hops on ``scan_clk``, which the ECO stage is to repair on extracted parasitics.

.. image:: grt-pass5-risk.png
   :width: 100%

.. image:: grt-p4-td2-risk.png
   :width: 100%

Revision B's stage (grt-pass5b, 68.6 minutes, 10.4 GB, 29 min 26 s in the router) also reached no overflow after 10 extra passes, with 3,403,177 um of wire, setup -91.0 ps at SS (TNS -1,784.3 ps) on the step into ``truncs[31]``, hold 15.5 ps (``clk``) and -4.6 ps (``scan_clk``) at SS and -11.3 ps at FF, and its worst clock-tree slew at 123.6 ps.
Four 10 um bins of its guides reach revision A's failing use on one layer each (none on two), and ``make route-risk`` fails with seven bins, all on the entry selection between x 190 and 250 um, y 130 and 160 um (worst 619).

.. image:: grt-pass5b-risk.png
   :width: 100%

Repair on global-route parasitics
---------------------------------

grt-pass5 and grt-pass5b ran without repair (``ROUTE_REPAIR = 0``, set after pass-4's router stopped inside ``repair_design`` with GRT-0183), so revision A entered the detailed route's gate with 239 setup endpoints below zero at SS (worst -59.4 ps) and 107 hold endpoints below zero at FF.
Rerunning the hour-long global route with its repairs was not needed: a new stage, ``route_repair`` (``flow/route_repair.tcl``, commit 9039a99), reads the global-route database, repairs slew, capacitance, setup (bounded at 600 iterations, ``ROUTE_SETUP_ITERATIONS``) and hold with the clock tree's margins on global-route parasitics, and routes the touched nets again incrementally with the global route's own reductions.
The detailed route now starts from its database.

Its first version also moved the part-1 report's ``step`` register to the centre of its loads, with the repeaters between them removed (runs rr-pull and rr-pullb).
The loads turned out to be nine gates strung along the north edge from x 97 to 228 um, with the gate that drives the register's input 130 um (A) and 205 um (B) south of them, so the move only traded one long wire for another.
Revision A's setup repair stalled at -51.6 ps on ``allocs[31]`` and was stopped; revision B's reached -272 ps on ``truncs[31]`` and then stopped with GRT-0228 (an edge usage of 65,535).
The move was dropped (commit 4940a8f).

Without it (run rr-pass5, commit 4940a8f, four threads, 38.0 min, 7.4 GB), revision A's repairs went through: ``repair_design`` added 457 buffers on 246 nets, the setup repair resized 587 cells and added 120 buffers, and the hold repair added 1,048 buffers for 1,211 endpoints under its 15 ps margin.
Its setup repair reached -32.7 ps at its 200th iteration on ``crc_fails[31]``, but ended at -42.0 ps after the hold buffers and the incremental route.
The run printed GRT-0304 for three nets (the router could not restore their routing from the guides read with the database, after the setup repair had removed a buffer and then undone the removal), but it ended without error in the repairs and routed with no overflow.
Its report section stopped at a Tcl error because its script was edited while it ran (the edit of commit c63ed7f), after the database and guides had been written, so the stage has no record, and a rebuild will run it again with the committed script.
Revision B's second attempt stopped with GRT-0228 in the setup repair after the same GRT-0304 warnings, so buffer removal is now left out of the setup repair (``-skip_buffer_removal``, commit c63ed7f), also in the ECO stage; with it, revision B's stage (run rr-pass5b, 23.0 min, 6.7 GB) printed no GRT-0304 and ended cleanly.

=============================== ============= ============= ============= =============
SS on global-route parasitics   grt-pass5     rr-pass5      grt-pass5b    rr-pass5b
=============================== ============= ============= ============= =============
setup WNS (ps)                  -59.4         -42.0         -91.0         -94.1
setup TNS (ps)                  -3,321.4      -792.1        -1,784.3      -753.5
setup endpoints below zero      239           50            121           21
hold WNS at SS / FF (ps)        -81.5 / -41.7 3.0 / 0.5     -4.6 / -11.3  27.2 / 12.9
overflow                        0             0             0             0
hold buffers added              --            1,048         --            681
=============================== ============= ============= ============= =============

The worst paths of both revisions stay the part-1 report's counters.
A probe on grt-pass5 (not a stage) found the 32-bit counters ``crc_fails``, ``truncs`` and ``allocs`` spread over 8 to 11 clock leaves along the north edge, with the counters' own paths from bit 0 into bit 31 at only 0.6 ps (``crc_fails``) and 13.5 ps (``allocs``) of slack at SS: the 17-gate carry chain itself fills the cycle, so a later clock on the counters would not help, and ``step`` adds its wire on top.
Revision A entered the detailed route from rr-pass5 at -42.0 ps, 12 ps outside the entry rule of about 30 ps, with no overflow and hold met; the setup left is for the ECO stage on extracted parasitics, where the sign-off command's notes on closing (section asap7, at 20,000 cells and more) report setup 20 to 45 ps better after the detailed route than at global route.
Revision B's -94.1 ps is outside the rule, and its detailed route was not started.

Detailed route
--------------

Revision A's detailed route started from rr-pass5's database at 14 threads (``DRT_CORES``) with the router's default of 64 passes (run route-pass5u, commit c63ed7f).
It converged far faster than pass-4's, then stalled on one spot:

=========== ================= ================= ==================
pass        route-p4-td3      route-pass5u      time (route-pass5u)
=========== ================= ================= ==================
0           169,321           135,188           27.3 min
1           87,673            38,405            23.4 min
2           90,465            33,423            19.0 min
3           47,081            2,497             8.7 min
4           --                850               2.9 min
5 to 9      --                679 to 535        1.7 to 5.4 min
=========== ================= ================= ==================

From the fifth pass on every marker but three lay over map 3 (x 110 to 150, y 0 to 90 um), and each pass took longer while removing fewer than 50, so the run was stopped in its eleventh pass and started again bounded at nine (``DRT_END_ITERATION = 9``; the router repeats exactly at a fixed thread count, so the bounded run reproduced the same passes).
The bounded run (route-pass5, 87.8 min, 30.0 GB) leaves 535 violations, 532 of them over map 3 and three elsewhere (a signal shorted to VSS on M3 below the first bank's south-west corner, and two M2 spacing markers of one net against an obstruction at the notch corner), against route-p4-td3's 22,693 in 67 bins around the L's inner corner.
The entry selection, which failed there, now routes clean.

.. code-block:: text

   violation map: 535 markers, 3 on M1 to M3 and 532 above, 14 bins of 10 um, worst bin 151
     M6   Metal Spacing                            231
     M6   Short                                    171
     M6   Lef58EolKeepOut                          55
     V5   Lef58CutSpacingTable                     25

.. image:: route-pass5-violations.png
   :width: 100%

Of the 535, 232 are between a signal and VDD or VSS.
The supply shapes are M6 pads 0.168 um wide at x 127.3 and 134.7 um, spread along y over the macro, where the memories' grid joins the SRAM's M4 supply bars to the M9 straps through via stacks (``flow/grid.tcl``, macro grid); the signals are the maps' data words (``map_data`` of all four maps, ``selected_map_data``), which pass east over map 3 on M6 towards the compactors.
The global route counts these pads only as partial blockages of M6 and M5, so it gives that area more M6 tracks than the detailed router can use: by ``make guide-usage`` on route-pass5, the guides of the three 10 um bins with 100 or more markers take 0.83 to 0.89 of M6's track length, where 99% of the clean bins take at most 0.73 and none more than 0.81; this is the crowding over map 3's pin edge that the review listed as PL-8 (2,554 to 2,991 overflow in the judge routes).
A lower M5 and M6 capacity over the maps in the global route (a region adjustment), or stacks kept off the maps' east part, would move those words off the pads; the first was started as a trial (run grt-m6: grt-pass5's stage on cts-pass5's database with M6 over every macro reduced by 0.30, leaving 0.70 of its tracks, the clean bins' 99th percentile of use), but it had not reached no overflow after 18 extra passes, where grt-pass5 needed 10, when it was stopped to leave memory to the sign-off runs; its outcome is not known. Either change reruns the global route or the grid, and every later stage.

The ECO stage ran as a pass-through (``ECO_ROUNDS = 0``, 9.7 min), and the finish stage (20.2 min, 16.3 GB) and GDS followed (run route-pass5, ``make gds``).
On the extracted wires the flow's own reports read setup -100.2 ps at SS (TNS -59,349.3 ps), hold 8.5 ps at SS and -23.6 ps at FF (a scan hop from map 0's ``quota[9]`` into a part-1 bank, its capture clock 88 ps later), and 1,079 pins over the slew limit (worst 398.1 ps against 320 ps).
The worst setup path is again the part-1 route's broadcast into an entry's ``stored_value``, as on route-p4-td3 (-326.4 ps there): an OR3x1 and a NAND2x1 drive 24.1 and 20.6 fF with 229 and 266 ps of slew, load that the global route's estimate did not show.
Slew, setup and hold on these parasitics are the ECO stage's repairs, which have not run on this database.
The ECO stage's comparison of estimates with extraction at FF (worst 1,001 hold endpoints) gives the global route's estimate as at most 20.5 ps, at 5% of them 3.2 ps and at the median 0.4 ps optimistic, close to route-p4-td3's 23.0, 5.9 and 0.6 ps, so the hold margin of 15 ps stands.

.. image:: route-pass5-final.png
   :width: 80%

ECO round
---------

The ECO stage with one round of repairs (``ECO_ROUNDS = 1``, run eco-p5-1, flow of commit c63ed7f) stopped in ``repair_design`` after 15 minutes with RSZ-0074, "Failed to build tree from global routes for pin '_351660_/Y' and net '_163099_': found route to 5 pins, expected 6".
The stage estimates hold on the global route's parasitics just before it reads the extracted ones, and the resizer keeps the source of the last estimate for the nets that it changes, so it built buffer trees from routes restored from the database's guides, one of which missed a pin, the same weakness as GRT-0304 in the route_repair stage.
The placement estimate is now taken last (commit 842dc5c, ``flow/eco.tcl``), so that the resizer uses Steiner trees for the nets it adds, and the round was started again (run eco-p5-2).

In eco-p5-2 the repairs went through on the extracted wires (new nets on placement estimates): ``repair_design`` added 223 buffers on 212 nets, the setup repair (bounded at 600 iterations, then one pass for each endpoint left) resized 491 cells and added 40 buffers, and the hold repair added 205 buffers and ended with 5.0 ps to spare at its 5 ps margin.
On the flow's SDC, setup went from -100.2 ps (TNS -58,985.2 ps, 1,576 endpoints) to -31.4 ps at a part-1 bank's ``addr_in[6]`` (44 endpoints, TNS -299.2 ps), before routing.
The incremental detailed route of the 1,937 nets on changed cells (1,468 wires removed) then ran in the same session, beside both corners' extracted parasitics, grew to 45.9 GB within its first pass and was killed by the kernel for memory, so nothing of the round was written.
The repairs and the route must run in separate sessions at this size (the repaired database written, and the route started from it without parasitics); not done in this session.

Sign-off checks on route-pass5
------------------------------

The sign-off command ran in three subsets on route-pass5's database and GDS, before any ECO repair, each with its own ``--out`` (runs so-p5-logic, so-p5-layout and so-p5-timing, 27 December from 18:03 UTC, beside each other and the trial grt-m6).

.. code-block:: text

   PASS  size         2 of 2 items passed, 49 s
   PASS  structure    7 of 7 items passed, 77 s
   PASS  equiv        6 of 6 items passed, 174 s
   PASS  crossings    8 of 8 items passed, 260 s
   PASS  rtl          7 of 7 items passed, 1216 s
   N/A   antenna      the kit has no antenna rules
   PASS  grid         7 of 7 items passed, 424 s
   PASS  placement    4 of 4 items passed, 555 s
   OPEN  lvs          5 of 7 items passed, 836 s
   PASS  macros       19 of 19 items passed, 1578 s

The logic checks all pass on the routed netlist of pass-5, the first time for ``rtl`` and ``crossings`` on a routed database of the current RTL.
The LVS check finds 35 shorts, the five that it names between map 3's data words, their neighbours and VSS, where the router left its violations, and 55 wires, vias or pins of the database that are missing from the GDS, all five named ones on M2 (at 152.754 6.057 um and elsewhere); the cause of the second has not been read.
The layout subset's ``routing`` check had not ended after 57 minutes and was stopped to leave memory to the ECO round; it has no verdict. The DRC deck was not run (it took most of signoff-a6's 2.5 hours), nor were the function checks, power and ir.

The timing subset (so-p5-timing) gives, on the extracted wires and before any ECO repair:

.. code-block:: text

   OPEN  electrical   6 of 13 items passed, 2810 s
         slew/func/SS: 1079 pins over; worst _266548_/A1 0.3981 ns (at most 0.32)
         slew/func/TT: 139 pins over; worst ...allocation_entry[0].entry_gate.u_icg_clone_25/SE 0.379 ns
         port_buffers: 328 ports meet logic with no buffer or pad between
   PASS  parasitics   3 of 3 items passed, 2822 s
   OPEN  slack        29 of 36 items passed, 2827 s
         setup/func/SS: -0.2139 ns, scan_in[8] to u_ring_node.spare_full/SI; 1667 of 93505 endpoints miss, 59.77 ns in all
         setup/func/TT: -0.034186 ns, the same path; 2 endpoints
         hold/func/FF: -0.023559 ns, map 0's quota[9] to a part-1 bank's SI; 72 endpoints
         hold/shift/SS: -0.10932 ns, cfg_rst_n to u_ring_reset_sync.first_stage/D; 26 endpoints
   PASS  corners      11 of 11 items passed, 2827 s
   PASS  exceptions   3 of 3 items passed, 5392 s
   PASS  constrained  19 of 19 items passed, 5394 s
   OPEN  clocks       10 of 13 items passed, 5395 s
         port_skew/func/SS/clk: 0.058005 ns (at most 0.05), u_ingress.pack_buffer[234]/CLK at 0.4716, mean 0.4136; 2 of 1973 port registers over
         port_skew/func/TT/clk: 0.058799 ns; port_skew/func/FF/clk: 0.060559 ns, the same register
   PASS  sdc          22 of 22 items passed, 5395 s

Setup at SS (-213.9 ps) is worse than the finish stage's -100.2 ps because the functional mode times the scan input ``scan_in[8]`` into the ring's first chain register against ``clk`` with 500 ps of input delay (``constraints/func.sdc``, section scan ports), while the flow's SDC times ``scan_in`` only on ``scan_clk`` with 2 ns of a 10 ns cycle, so no repair of the flow has seen that path; the other misses are the part-1 route's broadcast seen in the finish stage.
The tree of pass-5 passes the clock-slew items at every corner, and only 2 of 1,973 port registers of ``clk`` lie more than 50 ps from the mean (the worst ``u_ingress.pack_buffer[234]``, 58.0 ps late at SS), against 95 of 2,959 and 95.3 ps on route-a6.


ECO in two sessions
-------------------

The ECO stage now runs as two stages of make (commit eb824a9): ``eco_repair`` reads the routed database, repairs on its extracted wires and writes ``5_3_eco_repaired.odb`` with the guides of an incremental global route of the touched nets, and ``eco`` reads that database in a session of its own, without the timer or the parasitics, and routes it in detail.
The repair step also puts a ``BUFx4`` at each signal port whose net reaches a cell other than a buffer (the clock inputs aside), for the sign-off's ``port_buffers`` item (328 ports on route-pass5); it found 474 such ports, more than the sign-off's 328, which suggests that the sign-off does not count some of them (outputs driven straight from a register, perhaps); the difference was not read.
This belongs before placement; it stands in the ECO until the next pass from placement.

On route-pass5 (run eco-p5-3, commit eb824a9, four threads, 24.6 min, 11.5 GB) the repair step gave, on the flow's SDC:

.. code-block:: text

   eco: before repair              setup clk -100.2 ps SS, hold clk -23.6 ps FF, TNS -58,985 ps
   eco: 474 port buffers inserted
   repair_design                   231 buffers on 215 nets
   repair_timing -setup            491 resized, 40 buffers, 1 clone, 22 pin swaps; -31.4 ps, 45 endpoints, TNS -312.5 ps
   repair_timing -hold             204 buffers, 5.0 ps left at its 5 ps margin
   eco: 2879 nets on changed cells, 1929 wires removed
   eco: after repair, before the route   setup clk -31.4 ps SS, hold 5.0 ps FF; 6 pins up to 7.0 ps over the slew limit

Its route step kept the wires of every untouched net and routed the rest from the guides; its first pass counted 3,512,381 violations at 20% (the full route of route-pass5: 20,377) and 6,090,982 at 30%, and the kernel killed it at 39.9 GB after 15 minutes.
The router does not take a routed database as the start of an incremental route here (the same growth killed eco-p5-2's route in one session), so the route step now removes every signal wire and routes all nets again from the guides, as the sign-off command's notes on closing (section asap7, at 20,000 cells and more) describe for an ECO that stopped with DRT-1231 (run eco-p5-4).

That route (run eco-p5-4, commit 6172db4, 14 threads, 114.6 min beside other runs, 31.1 GB) removed 250,758 wires and ended its nine passes with 563 violations, 561 of them over map 3 as before (route-pass5: 535).
But the repairs did not hold: on the new wires the finish stage (28.5 min, 16.4 GB) reads setup -157.7 ps at SS (TNS -26,638.9 ps), hold -4.9 ps at FF, 217 pins over the slew limit (worst 600.6 ps against 320 ps) and the worst clock-tree slew at 226.7 ps at a leaf buffer's input (route-pass5: -100.2 ps, -23.6 ps, 1,079 pins up to 398.1 ps).
The worst path is again the part-1 route's broadcast, now through a ``BUFx3`` driving 58.0 fF at 189.6 ps of slew and a ``BUFx2`` driving 32.6 fF in 298.5 ps: the repairs were sized for route-pass5's wires, and a route of every net from the incremental global route's guides draws other wires, longer ones on these nets.
An ECO that reroutes everything is therefore one more pass of repair on estimates, not a repair on the final wires, and would need further rounds of 2.5 hours each; the database of eco-p5-4 is kept only for the sign-off check of the constraints and port buffers below.
An ECO that needs no new wire, a swap of threshold voltage within one footprint, which the sign-off command's notes on closing (section Power) report needs no new routing, is the next trial (``ECO_MODE = vt``, commit 334e516).
Its first trial on route-pass5's database (vt-p5, a script outside the flow) stopped after the extraction: ``repair_timing -sequence VTSwapSpeed``, the name that the resizer's own log prints for the move, aborts the whole process (an uncaught ``std::invalid_argument``) instead of returning a Tcl error; the stage gives the accepted name, ``vt_swap``.


The sign-off's timing subset ran on eco-p5-4's database with the changed SDCs (run so-p5e-timing, commit 334e516, ``-j 2`` beside route-m3, 121 min):

.. code-block:: text

   OPEN  electrical   6 of 13 items passed
         slew/func/SS: 215 pins over; worst _270814_/B2 0.6006 ns (at most 0.32)
         port_buffers: 1 ports meet logic with no buffer or pad between: scan_clk
   PASS  parasitics, corners, exceptions, constrained, sdc
   OPEN  slack        31 of 36 items passed
         setup/func/SS: -0.15768 ns, routed_value[57] to a part-1 bank's stored_value[1]; 965 of 93505 endpoints, 26.56 ns in all
         hold/func/FF: -0.004861 ns, 5 endpoints
         hold/shift/SS: -0.005489 ns, ring_in_data[3] to u_ring_node.scratch[3]; 7 endpoints
         hold/shift/FF: -0.005606 ns, cfg_rst_n to u_status_crossing.u_acknowledge_sync.q (a synchronous reset); 6 endpoints
   OPEN  clocks       10 of 13 items passed
         port_skew/func/SS/clk: 0.062142 ns (at most 0.05), u_ingress.pack_buffer[238]; 2 of 1973 port registers over

Against so-p5-timing: the scan input into the ring is no longer a miss (setup/func/TT passes), the resets' hold into the synchronizers' first stages is gone (shift hold -109.3 ps to -5.6 ps), and ``port_buffers`` names one port where it named 328: ``scan_clk``, which the repair step leaves out with the other clock inputs, while ``clk`` and ``cfg_clk`` pass; it gets a buffer in the next pass.
Setup and slew follow eco-p5-4's new wires (-157.7 ps, 215 pins), and the clock slew items still pass at every corner.


M6 over map 3
-------------

The global-route stage now takes a further 0.15 off M6 over map 3's macro (commit 1ef973e, ``flow/global_route.tcl``): the words of maps 0 to 2 cross the maps on M5 to M7, M6 is the only horizontal signal layer above a macro, and all of them run east over map 3 at the height of the maps' pins, where route-pass5's failing bins had guides at 0.83 to 0.89 of M6 against at most 0.81 in any clean bin, so 0.85 of those tracks (0.89 x 0.85 = 0.76) should bring them under that.
Its first start stopped at once, because the script named the macro without the escaped brackets that the database keeps in its instance names; run grt-m3 ran the stage with it, corrected, on cts-pass5's database (a build folder of its own whose earlier stages are links to revision A's, four threads): no overflow after 18 extra passes (grt-pass5: 10), 65.2 min, 10.3 GB, and 3,693,316 um of wire (+1.2%).
On its guides, ``scripts/guide_usage.py`` with route-pass5's markers gives the three bins that failed there 0.62 to 0.68 of M6 (route-pass5's guides: 0.83 to 0.89):

.. code-block:: text

   guide usage: 1137 bins of 10 um, 1123 clean, 3 with 100 or more markers
   layer  capacity  clean   10%   50%   90%   99%  100%   failing   10%   50%   90%   99%  100%
   M5         0.84         0.01  0.10  0.50  0.73  0.78            0.16  0.21  0.22  0.22  0.22
   M6         0.88         0.03  0.28  0.63  0.73  0.81            0.62  0.64  0.68  0.68  0.68
   M7         0.88         0.00  0.03  0.17  0.44  0.53            0.17  0.19  0.19  0.19  0.19

("clean" and "failing" are route-pass5's bins; the columns are quantiles of the trial's guides in them.)
Setup on global-route parasitics stays at -59.9 ps (grt-pass5: -59.4 ps), with TNS -5,101.2 ps against -3,321.4 ps.
Its repair on global-route parasitics (run rr-m3, 39.3 min, 7.0 GB) added 756 buffers for slew, resized 700 cells and added 120 buffers for setup, and 1,117 hold buffers, and ends with no overflow at -36.0 ps (TNS -539.3 ps, 51 endpoints below zero) with hold met at SS and FF (worst 3.0 ps at SS and 9.0 ps at FF, both on scan_clk), against rr-pass5's -42.0 ps (TNS -792.1 ps).

Its detailed route (run route-m3, 14 threads, nine passes allowed, 90.7 min, 30.1 GB) leaves **3 violations** where route-pass5 left 535:

=========== ================= =================
pass        route-pass5       route-m3
=========== ================= =================
0           135,188           136,089
1           38,405            38,551
2           33,423            33,894
3           2,497             1,607
4           850               97
5 to 9      679 to 535        34, 32, 32, 3, 3
=========== ================= =================

.. code-block:: text

   violation map: 3 markers, 2 on M1 to M3 and 1 above, 2 bins of 10 um, worst bin 2
     M2   Metal Spacing                            2
     M6   Metal Spacing                            1
   bin (um)                M1-M3  V3-M9  largest kinds
   270-280 x 190-200           2      0  M2 Metal Spacing 2
   30-40 x 10-20               0      1  M6 Metal Spacing 1

Nothing is left over map 3.
Two markers are route-pass5's two M2 spacing markers of one net (``net7355``) against an obstruction at the notch corner (272.58, 192.04 um), and one is an M6 signal (``_140925_``) against VSS over map 0 (35.5, 17.6 um), where the memories' grid has the same M6 pads.

.. image:: route-m3-violations.png
   :width: 100%

The ECO in its threshold-voltage mode ran on route-m3 (``ECO_MODE = vt``).
Its first run (eco-m3-1, commit 334e516) stopped with a segmentation fault in ``GlobalRouter::addDirtyNet``, called from the global router's callback on the first ``swapMaster``; the router had not been started in that session.
With the router's incremental state opened around the repair (eco-m3-2, commit 597ef33, four threads, 23.1 min, 11.4 GB), on the extracted wires of route-m3 and the flow's SDC:

.. code-block:: text

   eco: before repair                  setup clk -111.4 ps SS (TNS -57,528.6 ps, 1,680 endpoints); hold clk 8.7 ps SS, -10.7 ps FF
   repair_timing -sequence vt_swap     678 cells to a faster Vt, no cell added, moved or resized (checked)
   eco: after the Vt repair            setup clk -92.1 ps SS (TNS -12,269.4 ps, 530 endpoints); hold clk -3.6 ps SS, -10.7 ps FF

The wires stay those of route-m3, so these figures hold after the stage; the setup left is the part-1 route's broadcast and the ingress gate enables, which a swap cannot reach, and on route-m3 extraction reads setup 75 ps worse than rr-m3's global-route estimate (-111.4 against -36.0 ps).

The finish stage (28.3 min, 16.4 GB) and GDS followed (run fin-m3): on the extracted wires setup -92.4 ps at SS (TNS -7,336.4 ps), hold -2.1 ps at SS and -11.0 ps at FF, 732 pins over the slew limit, the worst clock-tree slew 220.1 ps at a leaf buffer's input, and the flow's own static drop at the tool's default activity 3.11% on VDD and 3.77% on VSS (the sign-off's ir check, with the workload, was not run).
Its database and GDS now stand in revision A's build folder in place of route-pass5's (copied; the stage records match, since the committed scripts are those of the run).
The sign-off's logic subset on it (run so-m3-logic, ``--only logic -j 8``, 25.8 min) passes size, structure, equiv, crossings and rtl, so the 678 swaps and the repairs since pass-5's netlist keep the logic; ``frozen`` is not applicable in revision A's configuration.
The timing subset (so-m3-timing, ``-j 6``) then found **1,914 of 253,122 loaded nets with no or partial parasitics** (unrouted or open) at every corner, about the nets of the 678 swapped cells: the Vt mode's ``global_route -start_incremental`` and ``-end_incremental`` around the swaps, added after eco-m3-1, most likely removed those nets' detailed wires, so eco-m3-2's and fin-m3's figures are not those of a complete route and the Vt mode is not the default (``flow/back.mk``); not yet read further. The same run's partial items: setup -92.4 ps at SS (268 endpoints, a reset tap into an ingress gate clone's enable), hold -11.0 ps at FF (84 endpoints), shift hold -36.3 ps at SS (``cfg_rst_n`` into the status crossing's synchronizers through their synchronous reset, 48 endpoints), 732 slew pins at SS, 328 ports without a buffer (this mode adds none); corners pass; its clocks, sdc, constrained and exceptions items had not ended when the session closed.

.. image:: route-m3-final.png
   :width: 80%


Weaknesses
----------

The review of this change (findings PL-1 to PL-12 in ``doc/design_review.rst``) worked these cases through the trial databases:

- A1's wire on the nets of the cells from the box grows by 46% (pin box), and by 52% on the 3,667 eleven-pin select nets of the part-1 route's broadcast, whose path was route-p4-td3's worst on extracted parasitics; total wirelength of the judge route grows by 4.5%. No repaired timing of A1 exists yet.
- The crowding over map 3's pin edge (x 120 to 140, y 10 to 40, ``map_data`` nets) grows from 2,554 to 2,991 overflow in the judge routes. No cell stands over the macro, so inflation cannot relieve it; it is a floorplan item.
- Revision B's free area is about 6% smaller, and its placer starts at a density of 0.73; with this setting it inflated by 12.4% and ended at 0.78 (trial BA1, below), the densest placement of the project so far.
- By base0's bins set against route-p4-td3's markers, every bin with 400 or more overflow in the judge route failed in the detailed route. A1 keeps nine such bins, the notch corner first, so its detailed route is not expected to be clean.

A density cap of 30% over the rows beside the notch corner (x 250 to 290, y 125 to 165 um) on top of A1's setting (trial D1, after the review's finding PL-1) took the corner bin from 1,099 to 437 overflow in both directions, but the placer then inflated by 15.7%, the total rose to 55,185, the entry selection gathered again at x 200 to 220, y 110 to 160 (up to 486), and ten bins stayed at 400 or more against A1's nine, so the cap was not kept.

At the global-route stage's own reductions and with rip-up (run A1mild, 50 passes allowed, four threads, no clock tree and no repair), A1's legalized placement reached no overflow after 11 extra passes, 3,418,498 um of wire, in 29.7 minutes and 6.6 GB.
No 10 um bin of its guides reaches the failing bins' 10th percentile of route-p4-td3 (0.89, 0.86, 0.82 and 0.95 of the tracks on M3 to M6) on any of those layers, where the guides of grt-p4-td2, the global route that route-p4-td3 started from, have 57 such bins, 44 of them on two layers or more.
Over map 3's pin edge the guides' use of M6 falls from between 0.82 and 0.89 to between 0.67 and 0.72.
``make route-risk`` on grt-p4-td2's database fails with 44 bins, the worst 2,224 (x 190 to 200, y 160 to 170).

Revision B's grid database went through the same trial (run BA1) and its pass-4 placement through the same judge route (run Bbase0).
Its worst bins were 2,822 (x 210 to 220, y 170 to 180) with 39 bins at 400 or more in both directions, 118,253 in all; with the setting, 512 with four such bins, 48,871 in all, all four on the entry selection at x 200 to 250, y 130 to 150.

Not run in that session: a detailed route of pass-5 on either revision, the ECO stage, and any sign-off check of a pass-5 database.
