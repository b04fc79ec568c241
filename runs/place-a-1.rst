place-a-1
=========

The committed flow (``make place``, four threads) on the RTL of commit a464193, revision A.
Synthesis (run synth-2) gave 224,985 cells, the floorplan and power grid followed the rules of ``doc/floorplan.rst``, global placement ran without timing-driven mode, and the stitch stage built 16 chains with their scan-enable trees and legalized the block.

.. code-block:: text

   cells 34528 um2, macros 18586 um2
   revision a: box 447.120 x 298.080 um, notch from x 268.272 y 149.040, strip 63.072 um, east edge 447.120
   pass utilization 50.32% (cells, taps and macros 53657 um2 in 106622 um2)
   pass the notch is empty
   pass 16 chains of 2758 to 2759 flops, 44135 scan flops, 14 synchronizer flops outside the chains

``signoff run --early`` on the stitched database passed lock, taps, exceptions, constrained and sdc (22 of 22 items), which took two rounds: the first refused the zero input delays on the clock ports that a mode does not use, now timed like their neighbours.

The place stage's ``repair_design`` inserted 7,547 buffers in 2,992 nets and resized 1,145 cells, leaving 3,699 endpoints failing setup at SS with estimated wires and ideal clocks:

.. code-block:: text

   [INFO RSZ-0094] Found 3699 endpoints with setup violations.
          0* | ... |    +0.0% | -640.018 |   -84213.0 |  -486336.8 |   3699 | u_slot_buffer.g_bank\[0\].u_bank.u_macro/addr_in[4]

``repair_timing`` then ran for about 30 minutes (2,900 iterations, 2,522 resized cells, 135 buffers, 16 clones) and the stage ended with detailed placement:

.. code-block:: text

   worst slack max -85.6
   tns max -44360.4
   u_cand_select.chosen_p2_count[8]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  930.60 1016.20  -85.60 (VIOLATED)
   u_p2_compactor.out_tag[4]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  945.97 1025.33  -79.37 (VIOLATED)
   Design area 54606 um^2 41% utilization.
   cells 234510, SLVT 30195 (12.9%)

The worst paths run in the selector, from ``decide_index`` through the choice of the chosen candidate's part-2 count (about 20 cells of one-hot select and compare), and on to the part-2 compactor's tag.
The slot-buffer address that led before repair is no longer among the ten worst endpoints.
The placement target, a worst slack no worse than -50 ps at SS, is missed by 36 ps, with estimated wires and ideal clocks.
A likely fix is in the RTL, not yet tried: register the chosen candidate's index one cycle before the count and tag selects use it, which costs one cycle of the verdict-to-first-part-2 path (now 4 cycles against 8).

================== ===================================
figure             place-a-1
================== ===================================
cells after synth  224,985
cells after place  234,510 (SLVT 12.9%)
scan flops         44,135 in 16 chains
utilization        50.32% (revision B 55.19%)
WNS before repair  -640.0 ps (3,699 endpoints)
WNS after repair   -85.6 ps
TNS after repair   -44,360 ps
================== ===================================
