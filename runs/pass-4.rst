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
Other runs shared the machine with both placements, so the stage times are longer than pass-3's 53.0 and 46.2 minutes.

Clock tree
----------

Both revisions ran the clock-tree stage of commit 88342e5 (runs cts-p4 and cts-p4b, four threads each, 26 December from about 13:28 UTC).
Figures are at SS with placement estimates unless a corner is named; the stage's own log gives them.

.. code-block:: text

                                       cts-p4 (A)                     cts-p4b (B)
   gates and clones                    956 and 2,217                  956 and 1,865
   free registers, median arrival      494.6 ps                       463.4 ps
   gated branches                      1,675 delay buffers,           609 delay buffers,
                                       latest 68.3 ps after           latest 51.6 ps after
   ring tree                           208.3 to 487.1 ps, 11 buffers  217.1 to 465.4 ps, 10 buffers
   hold endpoints before repair        9,285                          8,427
   hold buffers (hold* in database)    8,281                          7,449
   setup after repair (stage's SDC)    -148.5 ps                      -46.5 ps
   setup with the SDC of d9653cf       -86.9 ps (TNS -10,093)         -44.3 ps
   hold after repair, FF               clk 13.4, scan_clk 13.4 ps     clk 14.5, scan_clk 12.1 ps
   worst clock-tree slew               198.3 ps                       190.1 ps
   stage time, peak memory             69.2 min, 6.1 GB               65.8 min, 6.0 GB

Both stages spent their setup repair on paths from ``rst_n`` through the reset synchronizers' test-mode bypass into clock-gate enables (cts-p4b's worst, into code slot 0's gate clones across the L over ten wire buffers; cts-p4's repair stalled at -147.0 ps on ``u_ingress.descriptors.allocation_entry[0].entry_gate.u_icg/ENA`` for over 2,000 iterations).
The flow SDC leaves the bypass out of every register, because it exists only in shift mode, where the sign-off times it, but ``all_registers`` does not return the integrated clock gates.
Commit d9653cf adds them; the second setup row reads each stage's database again with that SDC (probe, 26 December).
Revision A's worst paths are then clock-gate clone enables of the selector's verdict gate and the part-1 report's entry gate (-86.9 and -78.6 ps) and bank 2's chip enable (-79.1 ps); revision B's is bank 0's chip enable (-44.3 ps).

Scan hops take most of the hold buffers: in cts-p4b, 3,864 drive the inverter of a scan hop and 2,335 a scan input directly, 371 the banks' write data.
cts-p3b's figure of about 1,080 was taken from an iteration table and never counted in its database, so the two revisions' counts of this pass are the first comparable ones; revision A's rose from 6,980 (cts-p3) to 8,281.

The banks' clock lines start at early nets far away (banks 1 to 3 of revision A from root-level nets 213 to 259 um away, with 5 or 6 repeaters each), because the line's estimate favours an early start; whether they meet their aim is for the clock-arrival check on a routed database.

Repair with the corrected SDC
-----------------------------

Both clock-tree databases were repaired again with the flow SDC of d9653cf, by the stage's own commands after the tree (``repair_timing -setup -setup_margin 10 -repair_tns 100``, then ``-hold -hold_margin 15``, then legalization; placement estimates, four threads; runs repair-p4 and repair-p4b, 26 December from 14:38 and 14:44 UTC):

.. code-block:: text

                              repair-p4 (A)               repair-p4b (B)
   setup before, at SS        -86.9 ps, TNS -10,093.1     -44.3 ps, TNS -91.7
   setup after                -18.1 ps, TNS -58.3         -3.3 ps, TNS -3.3
   hold after                 +14.9 ps                    +15.0 ps
   buffers                    187 inserted, 68 removed    16 inserted, 7 removed
   hold buffers added         49                          26
   cells resized              656 (371 threshold swaps)   61 (41 threshold swaps)
   time                       33 min                      20 min

The repaired databases were copied over each revision's ``4_cts.odb`` (the stage's own output kept as ``4_cts_stage.odb``), and the later stages ran with make told to keep the earlier ones (``make -o synth -o scan ... -o cts global_route``), since the SDC is an input of every stage from global placement on.
A clean run of the committed flow repairs with this SDC in the clock-tree stage itself; that run has not been made.

The project's clock-arrival check, run outside make on the repaired clock-tree databases at SS with placement estimates (26 December, 15:20 UTC), passes on revision B and fails on revision A at one SRAM:

.. code-block:: text

                                   repaired cts-p4 (A)            repaired cts-p4b (B)
   core registers (min to max)     487.5 to 743.2 ps, mean 552.1  453.7 to 629.8 ps, mean 501.5
   port registers from the mean    at most 64.0 ps                at most 54.0 ps
   SRAM clock pins from the mean   -54.7 (bank 1, FAIL) to +15.2  -43.9 to -3.3 ps
   verdict                         1 failure                      passed

Bank 1's line starts at a root-level net 259 um away, and its repeaters stand where the keep-out sends them; revision A's port registers lie up to 64.0 ps from the registers' mean; the sign-off's clocks check judges their skew against its 50 ps on the routed database.

Global route
------------

Both revisions' repaired databases were routed globally by the flow's stage with up to 50 congestion passes and no repair (``ROUTE_REPAIR = 0``, now the default), four threads each (runs grt-p4 and grt-p4b, 26 December from 15:12 and 15:17 UTC):

.. code-block:: text

                                   grt-p4 (A)               grt-p4b (B)
   extra passes to no overflow     17                       18
   router's own time               30 min 13 s              27 min 39 s
   stage time, peak memory         53.8 min, 10.5 GB        53.7 min, 11.1 GB
   usage M2 / M3 / M4 / M6         62.1 / 45.9 / 51.8 /     60.6 / 48.5 / 49.6 /
                                   31.0%                    30.3%
   overflow                        0                        0
   setup at SS (clk)               -695.3 ps                -565.4 ps
   TNS                             -531,496.7 ps            -242,163.5 ps
   hold at FF (clk, scan_clk)      -98.1, -112.1 ps         -16.7, -12.6 ps

These are the project's first global routes without overflow after a clock tree (618 and 310 on pass-3 after 5 passes; ``runs/grt-p4.png``, ``runs/grt-p4b.png``).
The router reaches them by detours, and the timing on global-route parasitics falls far below the placement estimate of the same databases (-18.1 and -3.3 ps).
On revision B's worst path, a NAND2x1 in part-1 recovery's address distribution drives a 3-pin net whose pins span 85 um; its route in the guides climbs and drops between M1 and M7 in a staircase of 206 guide boxes, and the net reads 60.4 fF and 799 ps of slew at SS.
Measured over grt-p4b's guides against each net's pin span (a probe of ``route.guide`` and the database; guide length counted as each box's long side less one 0.57 um gcell), the 31,367 nets longer than 20 um route 1.25 times their pin span in all, 4,326 of them more than 1.5 times, 1,381 more than twice and 298 more than three times; that net's guides add up to 347 um with 110 layer changes.
The router's options for this (``-critical_nets_percentage``, ``-resistance_aware``) were not tried.
Repair on global-route parasitics would have met such nets first, but it stalled before (grt-p2c-repair), and in a later session on the routed database with the guides read back (``read_guides``) it cannot run at all (GRT-0008: no parasitics from guides; RSZ-0074 in ``repair_design``).

Both revisions went on to detailed routing with seven threads each (``make -o ... detail_route``, from 16:10 and 16:13 UTC), although setup on global-route parasitics is far from the 30 ps that a detailed route should start from.
They run to learn whether the detailed router converges on this floorplan and grid and what the decks find at the two-cut stacks, which no earlier pass reached; the timing is left to the ECO stage on extracted parasitics, or to the next pass.

Detailed route
--------------

Revision B's route, started first, was killed by the kernel for memory four minutes into its first pass (``Out of memory: Killed process 27725 (openroad.bin)``, 21.8 GB resident), while revision A's held 22.6 GB and a CI run in a fresh clone was building beside them; the CI run was stopped so that revision A's route could go on.
Two routes side by side do not fit the machine's 47 GB, so the routes of both revisions, and their ECO routes, now take turns on a lock at 14 threads each (commit fadc8af); ``make signoff`` then routes the revisions one after the other.

Scan chains after the tree
--------------------------

The project's scan-shift check, run outside make on a netlist written from cts-p4's database (26 December), failed: ``chain 2 reaches 2 scan inputs or ports after u_p1_recover.g_bank[3].u_bank.g_accumulator[3].stored[1]$_DFF_P_``.
The database's chains were whole.
Where the regrouping after the tree moved a ``scan_out`` port to the new last register, the port's old net, a buffered copy of the old last register that also feeds logic, kept the port's name, and ``write_verilog`` printed it as the port bit (``.Y(scan_out[2])`` beside ``assign scan_out[2] = ...``), in eight chains.
The regrouping now renames such a net, and the finish stage renames any net that keeps a port's name before it writes the views.
With the nets renamed in a copy of the database, all 16 chains trace (2,763 or 2,764 registers each) and the shift simulation passes; the check also needed a model for every clock-gate size, since the clones are ``ICGx4``.

The own checks' self-test ran outside make on pass-4's databases (stitched and clock-tree databases of revision A, the netlist above): 19 of its 21 cases failed on their bad inputs with the injected fault named.
``scan-shift-enable`` was missed and ``scan-shift-cut`` failed for the wrong reason, both on the port-name fault.
On the renamed netlist both were run again outside make and fail at their own faults: the cut case with ``chain 4 reaches 0 scan inputs or ports after g_map[1].u_map_builder.part2_placement.spacing[18]$_SDFFE_PP0P_``, the enable case in the simulation with ``SCAN SHIFT FAIL 100 of 3229 bits wrong``.

Revision A's route (run route-p4, seven threads, from 16:13 UTC) ended its first pass with 156,352 violations after 54 min 38 s, against route-a6's 278,950 in 53 min at eight threads, at a peak of 28.8 GB and 3,199,786 um of wire:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0   1604      0   1102      0    204      0    176      0
   EOL                  0   7511      0   2285      0   1360      0    402      0    273      0     30
   Metal Spacing      644   3190      0   5649      0   1586      0   1467      0   8013      0    386
   Recheck             93  13625      0   8885      0   3074      0   1220      0    530      0     32
   Short                0   9914    535  14354     97   2747    210   1097    157   1363    235    321
   eolKeepOut           0  42324      0   7094      0   7399      0   2604      0   1927      0    632

Most of them lie on M2 (eolKeepOut and shorts around the cells' pins) and M3, as in route-a6's first pass.
The session ended during the route's second pass, so its verdict, the ECO, the finish stage, the GDS and the sign-off of pass-4 did not run; revision B has no detailed route.
