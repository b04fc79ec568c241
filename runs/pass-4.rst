pass-4
======

The fourth pass lays out the descriptor staging RTL (commit 4b651e8) for the first time and tries to clear the global route's overflow at the slot-buffer banks.
Both revisions were built side by side from synthesis, four threads each, on 26 December from 11:53 UTC.

Bank-channel keep-out
---------------------

On place-p3 the loads of the 1,024 bank read-data nets, the three readers' AND-OR selection in ``slot_buffer``, lay inside the east pair's pin channel (2,678 of 3,072 at x = 200 to 250 um, y = 200 to 275 um; probe of place-p3's database), so the west pair's 512 read bits crossed over banks 1 and 2 on M6 to reach them.
Commit 88342e5 removes the rows of both pair channels from the banks' lower edge to a 5 um pocket under the north edge, where the banks' clock pins are, and keeps a placement blockage over them.
Its review (findings FP-6 to FP-14) replaced a first draft, a blockage over the rows, which would have stopped at the placement check on the taps under it and left bank 3's clock line without a legal repeater place.

The keep-out was judged on pass-4's stitched databases without a clock tree, with the flow's global-route stage (5 congestion passes, no repair; runs trial-p4 and trial-p4b, 26 December from 12:41 UTC), against fp-a, pass-3's floorplan routed the same way:

.. code-block:: text

   layer   fp-a (pass-3 floorplan)   trial-p4 (keep-out)   trial-p4b (revision B, keep-out)
   M2      13                        45                    27
   M3      1                         0                     3
   M4      72                        119                   50
   M5      0                         0                     2
   M6      96                        211                   76
   M7      1                         2                     2
   total   183                       377                   160

The keep-out made revision A's overflow about twice as large; fp-a ran on the netlist of RTL fb6c60c with the flow of d70937a, so the two differ in more than the keep-out.
The read selection moved from the east channel into the north-pin gap between the pairs (1,466 of 3,072 loads at x = 150 to 175 um, y = 225 to 275 um), so the east pair's words now cross under and over bank 2 westward, and the hottest bins stay where they were on fp-a and grt-p3: a column at x = 195 to 200 um, y = 185 to 230 um, the west side of the east channel's mouth (worst 5 um bin 25 against 9 on fp-a; ``runs/trial-p4-congestion.png``, ``runs/fp-a-congestion.png``).
The nets there are the banks' read words and anonymous logic nets of the selection, the compactors and part-1 recovery.
Whichever pair the selection sits at, 512 read bits of the other pair cross one cut of the arm, and that cut is the one at the east channel's west side.

M4's reduction in the global router was set for SRAM pins crowding the channels.
The same database routed with M4's reduction at 0.15 instead of 0.25 (run trial-p4-adj) ended at 217 (M2 23, M4 69, M6 124), so the reserve costs about 160 of the overflow; whether the detailed router needs it is known only after a detailed route.
The same database routed with up to 50 congestion passes and the stage's own reductions (run trial-p4-50, 26 December from 13:11 UTC, 61 min in all, of which the router's own 27 min 13 s) ended with no overflow after its 16th extra pass, at 32.5% usage (M2 60.9%, M4 50.8%, M6 31.5%).
The keep-out therefore stays, and the reductions stay at 0.25 on M4.

A centre-channel arrangement was tried as well: banks 1 and 2 facing one channel sized from their pins and the north pins' nets (42.336 um), banks 0 and 3 in channels of their own (18.576 um) facing the backs of banks 1 and 2, and no keep-out, so that each outer bank's 256 read bits cross only one bank.
Its review before the trial (findings FP-15 to FP-24, below) found it breaking the floorplan check and the plan's facing pairs, which the trial made moot.
Routed the same way (run trial-c, branch fp-centre, 5 passes; ``runs/trial-c-congestion.png``), it overflowed by 689 (M6 473, M4 146, M2 69), over and beside bank 2 at its pin edge (x = 185 to 200 um, y = 185 to 290 um; worst bin 31).
Bank 3's read words reach the centre only over bank 2, on M6 alone and within their pins' 37 um band (y = 216 to 253 um), which is the same limit that the pairs met at the east channel.
The arrangement was not taken.

Placement
---------

============  ============  =========  ==========  ===========  ============
run           revision      WNS (ps)   TNS (ps)    cells        stage time
============  ============  =========  ==========  ===========  ============
place-p4      A             -28.0      -155.8      232,826      65.1 min
place-p4b     B             -10.5      -22.4       --           62.1 min
============  ============  =========  ==========  ===========  ============

Revision A's worst path is a 32-bit counter of the part-1 report (``u_p1_report.truncs``), whose increment synthesis built as a chain of 17 OR gates.
The machine ran two helpers' runs beside both placements, so the stage times are longer than pass-3's 53.0 and 46.2 minutes.
