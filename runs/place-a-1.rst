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

The worst endpoint is an address pin of a slot-buffer bank in the north-west arm, driven from the selector and compactors in the south arm, about 200 um away, so the bank's read address needs a register near the bank or a pipeline stage between selector and buffer.
``repair_timing`` was still running when this record was written, more than 20 minutes in, with no progress line after its first, so the placed database and its timing are not part of this commit.
The placement target, a worst slack no worse than -50 ps, is therefore not shown met.

================== ===================================
figure             place-a-1
================== ===================================
cells after synth  224,985
scan flops         44,135 in 16 chains
utilization        50.32% (revision B 55.19%)
WNS before repair  -640.0 ps (3,699 endpoints)
TNS before repair  -84,213 ps
WNS after repair   not reached
================== ===================================
