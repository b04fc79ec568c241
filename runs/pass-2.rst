pass-2
======

The second pass of the frozen RTL (commit d273a11) on branch ``pass-2``, begun on a new machine with an empty stage cache, so that every stage ran again from synthesis.
The branch holds the trial clock tree of cts-a7 (commit 34a7ea1) and a new power grid (commit dd2c19a, ``flow/grid.tcl``): the via stacks from the M2 rails to the M9 straps, and from the SRAMs' M4 bars to M9, are two cuts wide.
The old stacks were as wide as the 1.0 um straps, with M3, M5 and M7 pads of 0.94 um at every rail under every strap: they broke the 640 nm maximum width of M7 (M7.W.2, 18,984 markers in run signoff-a6) and closed 1.9 of every 5.4 um of vertical tracks on those layers, and grt-a6 counted about 30% fewer tracks there than the pitches give.
The new pads are 0.13 to 0.15 um wide (measured on a grid stage of place-a-6's floorplan).
Four threads a stage (``NUM_CORES``), as in the earlier passes.

Synthesis to placement
----------------------

``make cts`` in the branch's worktree, 25 December from 23:12 UTC, with synthesis (8 min, run in the working checkout of ``main``, whose synthesis inputs are the branch's) copied in:

.. code-block:: text

   scan, floorplan            under 1 min
   grid                       4 min
   global placement           6 min
   scan stitching             2 min     16 chains of 2,760 to 2,761 flops, 112 lockup latches
   placement                  45 min    repair: -535.2 ps to -0.7 ps at SS, 2,936 buffers, 118 resized
   worst slack max -0.8, tns max -0.8   (u_p2_compactor.head_counts[16], as on place-a-6)
   cells 231,450, SLVT 29,309 (12.7%)

``make check-floorplan`` passes on the stitched database: utilization 50.22%, revision B 55.22% in the 64.800 um strip, 16 chains holding all 44,169 scan flops.
Against place-a-6 (the same RTL on the old grid) the placement ends 6.8 ps better and with 39 fewer lockup latches; the placement is a different one, since the placer starts from the database with the new grid (what in it moved the cells was not traced).

Grid: static drop at placement
------------------------------

Two cuts carry less current than a stack as wide as the strap, so the drop was compared on the placed database of this pass with its own grid and with the old one drawn again in its place (``flow/regrid_trial.tcl`` with the old definition).
The probe did what the finish stage does (M8 and M9 given the extraction rules' resistance, ``analyze_power_grid`` at the slow corner), with wires estimated from placement, no clock tree and the tool's default activity (25.3 mW):

.. code-block:: text

   grid                 VDD        VSS
   old (place-a-6's)    0.82%      0.48%
   two cuts (pass-2)    1.04%      0.81%

The narrower stacks raise the worst drop by a factor of 1.3 on VDD and 1.7 on VSS.
On route-a6 the finish stage's figure was 3.01% and 3.67% at 0.265 W of default activity, and the sign-off's ``ir`` check, at the workload's 104.6 mW, passed (run signoff-a6); whether it still passes with this grid is known only when the sign-off runs on this pass.

Leaf-loop check and parasitics
------------------------------

The own leaf-loop check gave no verdict in 35 minutes on route-a6's routed database with its SPEF.
On this pass's placed database it passed in 80 s with wires estimated from placement, and it had not ended its first report after 40 minutes when given the SPEF of that same estimate (``estimate_parasitics -placement -spef_file``; stopped by ``timeout``).
So the SPEF alone makes the check's first report, ``report_checks -from`` 2,044 registers ``-to`` 1,984, run on; why OpenSTA takes so long there was not found.
The check reads only the edges at which paths are launched and captured, which parasitics do not move, so ``make leaf-loop`` now reads the routed database without its SPEF.

Clock tree: the SRAM clocks
---------------------------

On cts-a7 the channel memory's clock buffer stood beside the driver of its chosen net and drove a 121 um wire to the pin, which had the design's worst clock slew, 253.4 ps at SS against the 60 ps that sign-off allows at typical.
Three trees of this placement were started, each in a build folder of its own (four threads each, side by side); the SRAMs' arrivals below are the stage's own lines at SS with estimated wires, before timing repair, against an aim of 713.0 ps (the free registers' median of 743.0 ps less the 30 ps lead):

.. code-block:: text

   tree  commit   rule                                                   SRAM clock arrivals
   p2a   42acf4b  only free-tree nets within 45 um of the pin              684.1 to 834.6 ps; banks 2, 3 at 829.8, 834.6
   p2b   ca1ee5f  any net; lines over 40 um cut by repeaters,              664.0 to 696.1 ps
                  25 ps a buffer and 1 ps/um counted
   p2c   c439773  as p2b, a repeated line estimated from p2b's arrivals    706.1 to 728.9 ps

No early net lies within reach of slot-buffer banks 2 and 3, so p2a clocked them late, and it was stopped in its repair.
On p2b every SRAM got one or two repeaters (lines of 50 to 103 um), and the estimate was too slow for a repeated line: the SRAMs came 17 to 49 ps before the aim.
A least-squares line through p2b's 13 arrivals (45.4 ps, 21.2 ps a repeater and 0.37 ps a micrometre, each within 5 ps) is the estimate of p2c.
On p2c the 13 SRAMs lie 7 ps before to 16 ps after the aim, on lines of 43 to 110 um with one or two repeaters (four SRAMs have two), against 684.6 to 702.0 ps on cts-a7 with single wires.
p2c is the tree of the branch (its ``flow/cts.tcl`` is commit c439773's); p2b served only as the database of the trial grt-p2b below.

Grid: routing resources at global route
---------------------------------------

The flow's global-route stage (``flow/global_route.tcl``, 5 congestion passes, no repair, three threads each) ran on this pass's placed database, before any clock tree, once with its own grid and once with the old grid drawn again (run grt-place-p2, 26 December from 01:28 UTC).
The resources that the router counts after the stage's layer adjustments:

.. code-block:: text

   layer  direction   old grid     two cuts     change
   M3     vertical    1,982,514    2,849,939    +44%
   M5     vertical    1,834,468    2,587,666    +41%
   M7     vertical    1,581,794    2,149,062    +36%
   M4     horizontal  2,387,900    2,427,285     +2%
   M6     horizontal  2,552,288    2,597,871     +2%

With the two-cut grid the route ended at 463 overflow after its 5 passes (M6 146, M3 92, M4 92, M5 70, M2 34, M7 29; the router's own runtime 7 min, after pin access).
Of the 408 congested edges in the route's congestion report, most lie between x = 150 and 250 um and y = 125 and 200 um, horizontal and vertical alike, west of and below the notch's corner at (268.3, 149.0) um: the same place as route-a6's violations (x 125 to 275, y 150 to 225, ``route-a6.rst``).
With the old grid the router stopped in its first extra pass with GRT-0229 ("Vertical edge usage exceeds the maximum allowed", usage 65535 against 3400 on one vertical edge), so that run gives no overflow to compare.
Without a clock tree these are not the figures of the flow, whose global route comes after the tree and its hold buffers; grt-a6, on the old grid after the tree, overflowed by 1,934.

The stage's layer reductions were set when the pads closed a third of the vertical tracks.
The same placed database routed with the vertical reductions halved (M3 0.15, M5 0.10, M7 0.10 in place of 0.30, 0.20, 0.20; run grt-place-p2-adj, 26 December from 02:20 UTC):

.. code-block:: text

   layer  overflow at 0.30/0.20/0.20   at 0.15/0.10/0.10   usage at 0.15/0.10/0.10
   M2         34                          12                  60.8%
   M3         92                           1                  40.5%
   M4         92                          24                  50.6%
   M5         70                           1                  17.0%
   M6        146                          47                  30.2%
   M7         29                           1                   6.1%
   total     463                          86

The vertical overflow is gone and the horizontal falls by two thirds, most likely because routes that may climb to M5 and M7 leave M4 and M6 room (not traced net by net).
Branch ``pass-2`` takes the halved reductions (commit 466f7b1); whether the detailed router needs the reserve that they gave up is known only after a detailed route.

Clock tree: timing after repair
-------------------------------

The stage's own report (both corners loaded, wires estimated from placement) on tree p2b, 26 December 00:38 to 02:47 UTC (2 h 9 min, four threads):

.. code-block:: text

   setup at SS, clk         -166.4 ps    TNS -16,298 ps
   hold at FF, clk          -68.6 ps     (scan_clk -68.6 ps)
   hold buffers             20,919       (cts-a7: 20,083)
   standard-cell area       58,945 um2

Setup repair stopped at -166.5 ps on one endpoint, the enable of a clock gate in the ingress's descriptor staging (``code_slot[3].mask_word[7].word_gate.u_icg/ENA``); the next endpoints are registers of the same staging, -149 to -125 ps.
A probe on p2b's database read the path: ``in_desc_valid``, whose 400 ps input budget now counts from the registers' mean clock arrival of 702.1 ps, through four gates to an ``OAI21x1`` at (97, 127) um that drives the gate's enable at (336, 107) um, 240 um away: 45.5 fF of wire, 449 ps of slew at the driver, 677 ps and 174.6 ps of wire delay at the pin.
The gate's own clock arrives at 537.2 ps, 165 ps before the registers' mean, so the gating check has that much less of the cycle than a register would.
The stage repairs timing after the tree but not slew; 14 pins were over the 320 ps limit there, this enable and the core clock mux's ``scan_clk`` input (682 ps, as on route-a6) the worst.
A buffered enable line, or the slew repair that the global-route stage makes when ``ROUTE_REPAIR`` is on, would shorten the path by most of its wire delay; neither was tried here.

Tree p2c, the branch's tree, 26 December 01:00 to 03:14 UTC (2 h 14 min, four threads), the same report:

.. code-block:: text

   figure                   cts-a7       p2b          p2c
   setup at SS, clk         -83.2 ps     -166.4 ps    -167.0 ps
   setup TNS                -12,328 ps   -16,298 ps   -13,940 ps
   hold at FF, clk          -69.1 ps     -68.6 ps     -68.3 ps
   hold buffers             20,083       20,919       20,924
   standard-cell area       59,570 um2   58,945 um2   59,019 um2

p2c stops at the same clock-gate enable as p2b.
The own clock-arrival check (``scripts/clock_arrival.tcl``) on p2c's database at SS, with wires estimated from placement (run arrival-p2c, after 03:14 UTC, 2 min), fails on one SRAM:

.. code-block:: text

   clk SS: 43956 registers, insertion 752.9 ps (697.9 to 939.1), skew 241.2 ps
   clk SS: 2936 port registers, insertion 745.3 ps, at most 58.4 ps from the mean of all registers
   SRAM clock pins 697.9 to 743.4 ps, 9.5 to 55.0 ps before the registers' mean
   FAIL u_polar_dec.path_memory[2] at 697.9 ps, -55.0 ps from the registers' mean (bar 50 ps)
   cfg_clk SS: 240 registers, insertion 623.9 ps, skew 65.1 ps; port registers at most 44.9 ps from the mean

After repair the registers' mean lies 10 ps above the free registers' median that the stage aims from, so an aim 30 ps below that median leaves about 20 ps of the check's 50 ps; aiming from the mean of all registers would keep the SRAMs centred.
On route-a6 the same check failed 6 SRAMs at SS, up to +121.3 ps, and its port registers lay up to 95.1 ps from the mean.

Global route after the tree
---------------------------

The branch's global-route stage on p2c (``make global_route GRT_CONGESTION_ITERATIONS=5 ROUTE_REPAIR=0 ROUTE_DIRTY=1``, commit 466f7b1 with the halved vertical reductions, four threads, 03:14 to 03:50 UTC, 11.7 GB; run grt-p2c), and beside it a trial on p2b with the reductions before that commit (run grt-p2b, from 02:47 UTC, 34 min 56 s, 11.7 GB), against grt-a6 (old grid, old reductions, cts-a6):

.. code-block:: text

   run                              grt-a6           grt-p2b          grt-p2c
   grid                             old              two cuts         two cuts
   M3, M5, M7 reductions            0.30/0.20/0.20   0.30/0.20/0.20   0.15/0.10/0.10
   overflow by layer
     M2                             186              43               23
     M3                             566              115              0
     M4                             337              175              141
     M5                             271              85               4
     M6                             449              248              115
     M7                             125              64               1
     total                          1,934            730              284
   setup, global-route parasitics   -197.3 ps        -232.0 ps        -245.6 ps
   hold, global-route parasitics    -324.4 ps        -132.1 ps        -135.5 ps

(grt-a6's column of overflow by layer is from the working notes of its run; its totals are in ``cts-a6.rst``.)
The grid with the new tree and placement takes the overflow from 1,934 to 730 (grt-a6 against grt-p2b, which differ in all three; the old grid alone could not be routed on this placement, see above), and the halved reductions take it from 730 to 284 (p2b and p2c differ only in the SRAMs' clock lines).
All but 5 of what remains is horizontal (M4 141, M6 115, M2 23): of the 257 congested edges in grt-p2c's report most lie between x = 175 and 225 um and y = 150 and 290 um, along the west side of the notch (which starts at x = 268.3 um).
Setup and hold are before any repair; the stage's repair on global-route parasitics (``ROUTE_REPAIR``) was left out, as in grt-a6.
There is still overflow, so no detailed route was started.

.. figure:: cts-p2c.png
   :alt: tree p2c's database with the placement density drawn over it: four slot-buffer banks under the north edge, the notch in the north-east, the maps in the south-west, the path memories east of the corner

   The clock-tree database of p2c with the placement density (``scripts/layout_image.tcl``, written 26 December 03:49 UTC). grt-p2c's horizontal overflow lies around the third of the four macros under the north edge, counted from the west, and in the channels beside it, down to about y = 150 um.

A trial of the same stage with the repair on global-route parasitics (``ROUTE_REPAIR=1``, run grt-p2c-repair, from 03:49 UTC) routed to the same 284 overflow, then started ``repair_design``, which after 10 minutes still showed only its first line (272,409 nets to look at); it was stopped unfinished when the working session ended, so it gives no figure.
