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
