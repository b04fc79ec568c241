Timing-driven global route (grt-p4-td, grt-p4b-td, grt-p4-cugr)
================================================================

Pass-4's global routes (grt-p4, grt-p4b) reached no overflow only by detouring a few thousand nets, and setup on global-route parasitics fell to -695.3 ps (A) and -565.4 ps (B) from -18.1 ps and -3.3 ps on placement estimates after the tree (``pass-4.rst``).
The worst path of grt-p4 ran through a BUFx2 that drove 105 fF with 468 ps of slew into an OA33 of bank 8's entries, 707.9 ps in one stage.
The router had been run with no notion of timing.

Three trials re-routed the repaired tree databases of pass-4 (repair-p4, repair-p4b) with the stage script of commit 27546f3 less its last edits (below), 50 congestion passes, four threads, on 26 December from 18:04 UTC, side by side with each other and with a clock-tree trial.

Trials
------

``global_route -critical_nets_percentage 10 -resistance_aware`` ranks the nets by their slack on placement estimates, keeps the worst tenth off the detours while the congestion passes remove overflow, and lays them on the layers of lower resistance.
CUGR (``-use_cugr``) is the router's other engine.

=============== ======== ========================= ============ ============ =============== ========= ========== ========================
run             revision router                    extra passes overflow     wirelength (um) WNS (ps)  hold (ps)  router time
=============== ======== ========================= ============ ============ =============== ========= ========== ========================
grt-p4          A        stock                     17           0            3,730,803       -695.3    -112.1     30 min 13 s
grt-p4-td       A        critical 10%, resistance  17           0            3,642,457       -62.0     -2.1       56 min 26 s
grt-p4-cugr     A        CUGR, critical 10%        --           83,861       4,361,856       -1,654.5  -56.5      11 min 21 s
grt-p4b         B        stock                     18           0            3,405,919       -565.4    -16.7      27 min 39 s
grt-p4b-td      B        critical 10%, resistance  18           0            3,347,494       -39.7     -6.0       50 min 51 s
=============== ======== ========================= ============ ============ =============== ========= ========== ========================

WNS is setup at SS and hold at FF, both on global-route parasitics right after the route and before any repair.
Pin access took 17 to 21 minutes more in each run, and each run peaked at about 11 GB.

The timing-driven route costs twice the router's time and saves 2.4% (A) and 1.7% (B) of wirelength, because the critical nets no longer take the detours.
CUGR left 83,861 of overflow after its maze stage and is not taken.

What went wrong
---------------

- grt-p4-td went on into ``repair_design`` on global-route parasitics, which stopped after a few minutes with ``[ERROR GRT-0183] Net _110484_: heap underflow during 3D maze routing``. The net is an ordinary three-pin signal net (a NAND2x1 driving an AO221x1 and a BUFx2), with no non-default rule. The database was not yet written, so the route was lost. The stage now writes the route before the repair (``5_1_global_route_unrepaired.odb``), and the flow's default leaves that repair to the ECO stage (``ROUTE_REPAIR = 0``), since the same input at the same thread count would stop the same way.
- grt-p4b-td was stopped in its ``repair_design``, by a kill aimed at the rerun of grt-p4-td, so its database was lost too and it gives no figure after repair.
- grt-p4-cugr: the stage read CUGR's ``Total via count`` line (3,089,127) as the overflow, because the parse took any line starting with ``Total``. The parse now takes only the congestion table's total row and fails on any other report. Its ``repair_design`` then stopped with RSZ-0074 (no tree from CUGR's routes for a pin).

Stage run
---------

With the kept settings as the flow's defaults, revision A's global-route stage ran again through make at commit 27546f3 (run grt-p4-td2, from 19:34 UTC, four threads) on the same clock-tree database.
It repeated grt-p4-td exactly (17 extra passes, 3,642,457 um, setup -62.0 ps, hold -2.1 ps) and went on to write the database, in 82.7 minutes with an 11.1 GB peak (53 min 22 s in the router).

============================== ============== ============
global-route parasitics        grt-p4         grt-p4-td2
============================== ============== ============
setup WNS at SS (ps)           -695.3         -62.0
setup TNS at SS (ps)           -531,496.7     -3,628.4
hold WNS at FF (ps)            -112.1         -2.1
worst clock-tree slew (ps)     352.6          161.0
============================== ============== ============

The worst path left runs from ``u_p1_recover.u_route.routed_rank[10]`` into bank 0's entry 10, 960 ps of logic, launched 457.4 ps and captured 394.6 ps after the clock edge, so 62.8 ps of clock skew works against it.
Its weakest stages are an OR3x1 with 202.5 ps of output slew and a NAND2x1 driving 15.2 fF, which the ECO stage's repair on extracted parasitics is meant to take.
The worst clock-tree slew sits at a leaf buffer input near the north edge (``clkbuf_leaf_376_core_clk_regs/A``), where pass-4's leaves hang far from their parents.

Revision B's trial ran again with the repair (run grt-p4b-td2, from 19:35 UTC, the stage script of commit 27546f3 with ``ROUTE_REPAIR = 1``).
It repeated grt-p4b-td's route (18 extra passes, setup -39.7 ps, hold -6.0 ps, TNS -1,507.5 ps on global-route parasitics) and saved it before the repair.
Its ``repair_design`` had printed no line beyond its first after 22 minutes and was stopped to leave the memory to revision A's detailed route, so the repair on global-route parasitics has still not been seen to finish on either revision.
The saved route is kept outside the repository for revision B's detailed route; it is not the stage's output.

Detailed route
--------------

Revision A's detailed route started from grt-p4-td2 through make (run route-p4-td, from 20:58 UTC, 11 threads because a clock-tree run and CI shared the machine; the flow pins 14).
At landing it was in its fifth pass.

===== ============ ======================== =========
pass  violations   time (min, 11 threads)   peak (GB)
===== ============ ======================== =========
0     169,321      36.5                     30.7
1     87,673       33.0                     30.7
2     90,465       34.1                     30.7
3     47,081       about 34                 30.7
===== ============ ======================== =========

Pass 0 found more violations than route-p4's (156,352), with more of them on M4 to M7, where the critical nets now run.
After pass 3 the largest groups are end-of-line keep-outs on M2 (6,915), M4 (5,498) and M3 (5,095), and shorts on M3 (6,180) and M2 (3,909):

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                0   3909    400   6180     85   1852     69    826     18    286     10     56
   eolKeepOut           0   6915      0   5095      0   5498      0   2465      0    472      0    124

No routed database, timing on extracted parasitics or GDS came of it in this session.

Not run: the repairs on global-route parasitics of both revisions (above), and any detailed route of these trials.
The stage script kept from them (commit 27546f3) differs from the trials' only in the stricter parse, the database written before the repair, and the total negative slack reported after the route instead of before it.

Reworked tree at global route
-----------------------------

The reworked clock tree of run cts-p5b (``cts-p5.rst``) was routed globally with the stage script of commit db03f15, which is the flow's (critical 10%, resistance-aware, 50 congestion passes, no repair), four threads, outside make because the tree's database did not come from the stage (run grt-p5b-td, 27 December from 00:12 UTC, beside revision A's detailed route at 11 threads).

============================== ============== ============
global-route parasitics        grt-p4-td2     grt-p5b-td
============================== ============== ============
extra congestion passes        17             18
overflow                       0              0
wirelength (um)                3,642,457      3,645,849
setup WNS at SS (ps)           -62.0          -47.1
setup TNS at SS (ps)           -3,628.4       -3,500.9
hold WNS, clk, SS / FF (ps)    9.9 / -2.1     5.0 / 3.1
hold WNS, scan_clk, SS / FF    9.0 / -2.1     -14.9 / -10.6
worst clock-tree slew (ps)     161.0          91.0
router time                    53 min 22 s    75 min 9 s
stage time, peak               82.7 min,      113.0 min,
                               11.1 GB        10.7 GB
============================== ============== ============

Layer usage is the same within half a point on every layer (M2 60.3%, M3 43.2%, M4 49.0%, M5 20.1%, M6 33.8%, M7 10.8%).
The times are not comparable across the two days: the same detailed route repeated its first pass exactly on 27 December (169,321 violations) in 47 min and 7 h 33 min of processor time, against 38 min and 6 h 22 min the day before, so the machine ran about a fifth slower.

The worst setup path now lies inside a deinterleaver lane (``g_lane[2].u_lane.divisor_5[1]`` to ``row_6[3]``, 928.5 ps of logic), launched 421.7 ps and captured 354.8 ps after the edge, and ends in an AO21x1 that drives 13.5 fF with 169.7 ps of slew, which the ECO stage's repair is meant to take.
The worst hold paths are on ``scan_clk`` from the scan inputs (``scan_in[10]`` into a part-1 bank's ``SI`` at FF), where the new tree clocks the first register of the chain 40 ps later than the port's reference.
The stage's own latency report still pairs the FF minimum with the SS maximum (review CK-13), so its skew lines are not quoted.
Not run: a detailed route of this database.

Bounded detailed route
----------------------

The session of 27 December found route-p4-td stopped with the session before it, in its fifth pass, and no routed database.
Revision A's detailed route was started again from the same database (grt-p4-td2) through make at commit db03f15, 11 threads, with its passes bounded at iteration 8 and the violations carried on (``ROUTE_DIRTY=1 DRT_END_ITERATION=8``), so that the ECO, finish and GDS stages could give their figures on a routed database within the session (run route-p4-td3, from 00:12 UTC).
It repeated route-p4-td's first four passes exactly and wrote ``5_2_route.odb`` after 293.0 minutes with a 29.9 GB peak, a global-route trial beside it at four threads throughout.

===== ============ ===========================
pass  violations   time (min, 11 threads)
===== ============ ===========================
0     169,321      47.1
1     87,673       46.3
2     90,465       40.6
3     47,081       35.9
4     36,348       26.0
5     31,466       23.9
6     27,149       20.3
7     24,741       20.3
8     22,693       18.6
===== ============ ===========================

Pin access took about 10 minutes before the first pass, and the router 4 h 39 min in all.
From pass 3 on each pass removes only a fifth to a tenth of what is left, so the route does not converge within the router's default bound either.
The router's report after the last pass, drawn by ``make violation-map`` (``scripts/violation_map.py``), puts every one of the 22,693 markers in 67 bins of 10 um, and 14 bins of them around the L's inner corner (x 170 to 250 um, y 140 to 180 um) hold most:

.. image:: route-p4-td3-violations.png
   :width: 100%

.. code-block:: text

   violation map: 22693 markers, 14795 on M1 to M3 and 7898 above, 67 bins of 10 um, worst bin 1280
   bin (um)                M1-M3  V3-M9  largest kinds
   190-200 x 160-170        1280    755  M2 Lef58EolKeepOut 295, M3 Short 270, M3 Lef58EolKeepOut 235
   180-190 x 160-170        1201    809  M4 Lef58EolKeepOut 261, M3 Short 260, M3 Lef58EolKeepOut 249
   170-180 x 160-170        1196    759  M2 Lef58EolKeepOut 273, M4 Lef58EolKeepOut 257, M3 Short 245

The rest of the die routed clean.
A read of the placed database (place-p4) over the box x 170 to 250 um, y 140 to 180 um counts 9,341 cells in 3,200 um2 at only 33.5% cell area but 19.1 pins per um2, against 16.8 and 17.6 pins per um2 in boxes of the same size west of it and under the banks (53.7% and 51.3% cell area), which route clean.
Its cells are 2,945 OA33x2 and 2,377 BUFx2, then AND3, OA222, OAI22 and NAND2 gates, nearly all with synthesis names, and the named nets on them are part-1 bank 11's entry clocks and scan enables; they are the part-1 banks' entry-select logic and the buffers of its broadcast nets, drawn to the centre of the sixteen banks that they feed.
The area there is free, so the crowding is of pins and of the wires that cross the centre of the L between the banks, the maps and the south pins, as the global routes of every pass also showed in that place (route-a6, grt-p2c, grt-p3).
Global route's layer figures give no sign of it (no overflow; M2 60%, M3 43% used over the die).

Proposed for the next pass, and not run: spread the entry-select logic of this box before routing, by a partial placement blockage over it with a density cap, or by padding the many-input cells (OA33, OA222) in global and detailed placement, and judge it at global route and by the first detailed passes over this box.
Either change is a floorplan or placement change, so it needs the plan's review before its first run.

ECO pass-through and finish
---------------------------

The make went on from route-p4-td3 with ``ECO_ROUNDS=0`` (20.4 min, 11.1 GB), so the ECO stage repaired nothing and only measured hold on the routed database: on the worst 1000 hold endpoints at FF, extraction less each estimate.

.. code-block:: text

   hold at FF, extracted less placement estimate, worst 1000 endpoints: min -13.6 ps, 5% -2.4 ps, median -0.1 ps, max 24.0 ps
   hold at FF, extracted less global_routing estimate, worst 1004 endpoints: min -23.0 ps, 5% -5.9 ps, median -0.6 ps, max 41.3 ps

The clock-tree stage's hold margin of 15 ps covers the worst of the placement estimate's differences, and its reason now cites this run (``flow/cts.tcl``, ``doc/clock_tree.rst``).
The stage printed "router violations after the ECO: 0" for the route that it had left untouched; it now says that it routed nothing.

The finish stage's timing on the extracted parasitics, flow figures with the flow SDC and not sign-off figures:

============================== ============ ============
extracted parasitics           SS           FF
============================== ============ ============
setup WNS, ``clk`` (ps)        -326.4       123.1
setup TNS (ps)                 -182,799.0   --
hold WNS, ``clk`` (ps)         -2.4         -22.3
hold WNS, ``scan_clk`` (ps)    -1.4         -22.3
worst clock-tree slew (ps)     167.7        --
============================== ============ ============

Setup fell from -62.0 ps on global-route parasitics to -326.4 ps.
The worst path is the part-1 route's broadcast: ``u_route.routed_address[43]`` through three BUFx2 that drive 31.7, 41.0 and 52.2 fF with up to 350 ps of slew, an OA33x2, an AND4x1 driving 34.1 fF with 380.6 ps of slew and a NAND3x1 with 302.2 ps, into bank 3's entry 4, 1,218 ps of data path.
These are the nets of the crowded box at the L's corner, which no repair has sized for their routed wires: none ran after the global route on this database.
The stage's electrical report lists 7,169 pins over the slew limit (the worst 1,570 ps, at the input of a cell of the part-1 route) and 3 over capacitance, none of them repaired since the global route.
At landing the finish stage was in its grid analysis, and the GDS, the routed picture and any sign-off check of this database had not run.
