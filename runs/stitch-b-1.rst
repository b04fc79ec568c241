stitch-b-1
==========

First revision B build through scan stitching, beside revision A in the same build, from ``make check-floorplan check-floorplan-b`` at commit 3f72fe6 (the flow of d70937a with the revision B targets of ``flow/revision_b.mk``).
Revision B read revision A's synthesized netlist, and its build never ran synthesis.
Both revisions took 40 min together at 4 threads, on a machine shared with other runs.

.. image:: stitch-b-1.png
   :width: 600

The floorplan check passed every rule on both stitched databases:

.. code-block:: text

   revision A  pass utilization 50.23% (cells, taps and macros 53560 um2 in 106622 um2)
   revision B  pass drawn outline: die box, and rows ending at x 268.272 um in the north arm and 382.320 um in the south arm
   revision B  pass utilization 55.22% (cells, taps and macros 53545 um2 in 96964 um2)
   revision B  pass 16 chains of 2760 to 2761 flops, 44169 scan flops, 14 synchronizer flops outside the chains

The stitch stage put 88 lockup latches into revision A's chains and 101 into revision B's, since the chains follow each placement.

``make pin-compare`` on the two stitched databases passed: 706 signal pins (north 139, west 198, south 296, east 73), every north, west and south pin in the same shape and layer, and the 73 ``rpt_`` pins 64.800 um further west in the same order.

The sign-off command was run on the stitched databases with temporary configurations that differ from ``signoff/ucidmx-b.toml`` only in the database and the start:

================================ ================================ ====================================================
check                            revision A                       revision B
================================ ================================ ====================================================
placement                        pass, 225,681 cells placed       pass, 225,694 cells placed
``die_area_um2``                 136,515.5 (goal at most 137,000) 116,919.9 (goal at most 116,920)
``utilisation_pct``              40.19                            46.99
frozen ports, pins, pin order    --                               pass against revision A's stitched database
frozen logic                     --                               fails, 43,037 registers differ
================================ ================================ ====================================================

The check printed each register as "its cell or an input differs". Which input differs was not read, but the chains differ between the revisions, and the frozen check does not hold ``scan_en`` low.
The sign-off's utilization divides by the core's bounding box with the notch, so the 50% and 55% of the L are the floorplan check's.
Frozen logic also failed against revision A's floorplan database, before stitching (44,286 registers), so ``signoff/ucidmx-b.toml`` does not keep logic and leaves it to the equiv check against revision A's netlist.
In both runs the goals check itself reported an error for ``bench_ingress_llrs_per_cycle``, which needs the bench, not run here.

Not run: revision B past stitching (placement repair, clock tree, routing), equiv, and the whole sign-off.
