pass-3
======

The third pass brings branch pass-2 into main, fixes the outline as the chip's contract, changes the floorplan and the clock structure, and takes the RTL changes of the equivalence check (``runs/rtl-names.rst``).
Each change was tried on its own first: the floorplan on two global placements routed globally, the clock structure on pass-2's placed database with the tree only.

Floorplan trials
----------------

The new floorplan (commits 520fdca and d70937a) sizes each bank pair's pin channel from its 1,046 pins (37.152 um), gives every map a channel of its own, and moves the clock muxes to the north pins.
Its review (findings FP-1 to FP-5 in the design review) asked whether the west bank pair should stay flush with the west edge, since moving it east shrinks the north-pin gap to 20 um and leaves a closed pocket west of bank 0.
Both arrangements were taken through the grid, global placement and stitching, and routed globally on the stitched database with the flow's global-route stage (5 congestion passes, no repair; 26 December from 06:33 UTC, four threads each, the netlist of the frozen RTL; runs fp-a and fp-b):

.. code-block:: text

   layer   fp-a: west pair 20 um west of the east pair    fp-b: west pair flush with the west edge
   M2      13                                              4
   M3      1                                               0
   M4      72                                              54
   M6      96                                              164
   M7      1                                               0
   total   183                                             222
   wire    3,397,581 um                                    3,377,807 um

fp-a's overflow lies below the third bank and at its foot (x = 175 to 200 um, y = 175 to 225 um: 89) and over the west pair near the north pins (x = 100 to 150 um, y = 275 to 300 um: 57); fp-b's sits over the west pair in the north-west corner (x = 75 to 100 um, y = 275 to 300 um: 74) and beside the east pair.
The west pair stays where fp-a has it.
Neither database has a clock tree, so these figures rank the arrangements and do not predict the flow's global route after the tree.
A first attempt routed the global placements directly and stopped at pin access (DRT-0073, a cell without an access point on the unlegalized placement), after 22 minutes each.

Clock structure trials
----------------------

The trials ran the clock-tree stage up to the tree (``CTS_STOP_AFTER_TREE``) on the placed database of pass-2 (place-p2), two threads each.
Arrivals are at SS with wires estimated from placement and clock wires as M5, from the stage's own log or from ``scripts/clock_sinks.tcl`` on the tree's database.

.. code-block:: text

   tree         gates                                             free registers  registers' mean  spread (5th-95th)  delay buffers
   p2c          a tree below every gate, level balancing           743 (median)    about 753        see pass-2.rst     6 to 9 on every path
   cts-t1       gates of <= 24 registers within 30 um direct,       527             560 (SS probe)   489 to 698         0
                trees below the others
   cts-t3       as t1, late gates on clock lines                  527             stopped          --                 --
   cts-t4       every gate cloned to clusters of <= 24 registers   515             518 (502 probe)  477 to 525         0
                within 30 um, all ICGx4

In cts-t1 the registers behind the large gates came up to 227 ps after the free ones, since a gate with a tree below it adds two or three buffer levels.
cts-t3 gave 155 such gates clock lines from earlier nets; its review (findings CK-1 to CK-6) found that a line takes from the gate's enable exactly what it gives the registers, and that the lines could not reach their aims, so the trial was stopped before its repair.
cts-t4 clones the large gates instead: 956 gates and 2,148 clones, each an ``ICGx4`` at the centre of its cluster.
Its gated branches needed 555 delay buffers in four rounds to come within 12 ps of the free registers, the ring's tree 13 buffers (176.9 to 506.7 ps), and its 13 SRAMs landed between 494.2 and 529.9 ps against an aim of 488.4 ps (the registers' mean less 30 ps).
Regrouping the chains by clock net cut the hops between clock nets from 34,421 to 10,960.
Each trial took about 27 to 30 minutes to the tree.

On cts-t4's tree the 43,943 core registers lie between 467 and 542 ps (1st to 99th percentile, SS probe), with 12,862 free registers at a median of 499 ps and 31,081 gated ones at 503 ps; the latest register is a free one at 618 ps.
The ring's registers lie at 508 to 548 ps and the SRAM clock pins at 480 to 513 ps in the same probe.
Against p2c this shortens the insertion delay by about 240 ps, and the registers that pass-2 spread over 240 ps (698 to 939 ps) now lie within 75 ps.

Crossings
---------

The crossings check needs a final database, which this pass does not yet have, so it was run with the stitched database of place-p3 standing as ``6_final.odb`` in a scratch checkout (``signoff run signoff/ucidmx.toml --only crossings``, runs crossings-s1 and crossings-s2, 26 December, about 150 s each).
The first found one chain ending on a ring register, ``u_ring_node.spare_data[37]`` (``cfg_clk``), driving ``scan_out[6]``, which is timed on ``clk``, and the ``other`` entry that had listed route-a6's chain ends matched nothing, since the chain ends follow the placement.
The stitch now ends every chain on a core register, and the entry is gone.
The second run passed 8 of 9 items; the ninth was the pending row itself, which nothing failed under, so the row was removed.
The netlist differs from a final one only by the tree, the repairs and the fill, which add no register; the check has still to run on the routed database.

Placement
---------

Both revisions ran the flow from synthesis of commit fb6c60c with the stages of commit e76655a (the new floorplan, the grid with two cut columns, the clock muxes at the north pins, chains ending on core registers), side by side at four threads each from 07:21 UTC; the place stages were restarted once at 07:58 UTC for the stitch change (runs place-p3 and place-p3b).

.. code-block:: text

                             place-p3 (revision A)        place-p3b (revision B)
   utilization after stitch  50.31% of 106,622 um2        55.30% of 96,964 um2
   floorplan check           passed                        passed
   scan chains               16 of 2,760 to 2,761 flops    16 of 2,760 to 2,761 flops
   setup at SS, start        -371.8 ps (3,087 endpoints)   -287.0 ps (1,708 endpoints)
   setup at SS, placed       -4.5 ps (TNS -5.3 ps)         -32.8 ps (TNS -35.8 ps), at in_desc_ready
   cells                     232,662                       231,513
   SLVT share                12.7%                         12.3%
   place stage               53.0 min, 3.2 GB               46.2 min, 3.0 GB
   stitch stage              1.5 min, 3.2 GB                1.4 min, 3.1 GB

Slacks are the place stage's own, with ideal clocks and wires estimated from placement.
Revision B's worst path is the ``in_desc_ready`` output, whose port budget counts from the registers' mean clock arrival only after the tree.

.. figure:: place-p3.png

   Placement density of place-p3 (``scripts/layout_image.tcl``).

.. figure:: place-p3b.png

   Placement density of place-p3b, revision B.

Clock tree
----------

The clock-tree stage of commit 0c5b6c3 ran on both placements side by side at four threads from 08:53 UTC (runs cts-p3 and cts-p3b).

.. code-block:: text

                                   cts-p3 (revision A)           cts-p3b (revision B)
   gates and clones                956 + 2,198                   956 + 1,862
   free registers' median          494.0 ps                      466.9 ps
   early-branch delay buffers      151, latest branch +67.7 ps   333, latest branch +68.3 ps
   ring tree                       12 buffers, 199.6 to 500.1    12 buffers, 169.9 to 470.6
   registers' mean                 505.7 ps                      473.7 ps
   scan hops between clock nets    34,449 to 10,894              34,155 to 10,347
   setup at SS before repair       -1,294.0 ps                   -1,260.2 ps
   setup at SS after repair        -192.8 ps (TNS -15,790.6)     -6.5 ps (TNS -25.7)
   hold at FF after repair         clk -27.6, scan_clk -51.8     clk +12.1, scan_clk +12.1
   hold buffers (RSZ-0032)         6,980                         about 1,080 (see below)
   stage                           59.6 min, 6.1 GB              54.0 min, 5.8 GB

Arrivals are the stage's own, at SS with both corners loaded and wires estimated from placement.
Against cts-p2c (pass-2: 2 h 10 min, 20,924 hold buffers, setup -167.0 ps, hold -68.3 ps) the stage takes less than half the time and inserts a third of the hold buffers on revision A and about a twentieth on revision B.
cts-p3b's repair reported "Inserted 1 hold buffers" at its end, while its iteration table had counted 1,082 buffers at iteration 9,420; the smaller figure is taken as the last round's and the table's as the total, which was not counted in the database.

Before repair, every cloned gate's enable was one net to all the clones of its gate, unbuffered: an ``OR3x1`` drove the 128 clones of the part-2 decoder's state gate with 2,657 ps of slew on the first trial tree.
The slew repair after the tree buffers those nets; the figures above are after it.

On revision A the worst setup paths after repair all end at the enables of code slot 3 of the descriptor queue (``code_slot[3].mask_word[*].word_gate``, -180.8 ps at the worst clone in a probe of the stage's database with estimated wires), whose enable is ``accept && received == 8 + w`` from the ``in_desc_*`` pins on the west edge, while the slot's registers sit at the east end beside the decoder.
The gate's clock arrives at leaf depth and an ``ICGx4`` needs about 107 ps of setup at SS, so the port's budget leaves no room for the way across the L.
Revision B, 64.8 um narrower, has the same structure at -6.5 ps.
The fix is to register the slot's load strobes and data at the west edge (descriptor staging, ``runs/rtl-names.rst``); it changes the RTL and reruns everything, so it is for the next pass.
Revision A's hold misses that repair left are scan inputs and a map builder's ``placed_bits`` (worst -48.7 ps at ``u_p1_report.crc_fails[10]/SI`` on ``scan_clk``), which the ECO stage is to repair on extracted wires.

The own clock-arrival check on cts-p3b's database at SS with estimated wires (``scripts/clock_arrival.tcl``, not the final database) passed: 43,956 registers between 434.9 and 628.1 ps (mean 506.9 ps), the 2,936 port registers at most 55.3 ps from that mean, and the 13 SRAM clock pins 13.7 to 41.1 ps before it (bar 50 ps); ``cfg_clk``'s 240 registers within 26.1 ps.
``scripts/clock_sinks.tcl`` on the same database puts the core registers at 449 to 508 ps (5th to 95th percentile, 441 to 528 for the 1st to 99th, mean 472.5 ps) and the ring's at 477 to 491 ps.

Global route
------------

The flow's global-route stage with its default 50 congestion passes and repair was started on both clock-tree databases (09:48 and 09:52 UTC, four threads each).
After 35 minutes revision A was at pass 9 and revision B at pass 13, still with overflow, and neither would have ended before this session had to land, so both were stopped without a figure.
The same stage script was then run on copies of the clock-tree databases with 5 passes, no repair and ``ROUTE_DIRTY`` (10:27 UTC, four threads each; runs grt-p3 and grt-p3b; revision A 27 min 54 s and 10.6 GB):

.. code-block:: text

   layer   grt-p3 (A)   grt-p3b (B)   grt-p2c (pass-2)
   M2      62           25            23
   M3      24           5             0
   M4      165          90            141
   M5      17           5             4
   M6      344          182           115
   M7      6            3             1
   total   618          310           284
   setup at SS, global-route parasitics, before repair   -187.8 ps   -154.5 ps   -245.6 ps
   hold, worst of both corners                           -87.0 ps    -45.5 ps    -135.5 ps

Revision A overflows more than pass-2 did, almost all of it horizontal.
Of the nets named at its congested edges, 947 are slot-buffer bank read words, 80 clock nets and 52 map words.
The overflow lies below and beside the third bank (x = 175 to 225 um, y = 150 to 250 um: 381 of the 607 overflow counted at the report's edges) and over the west pair near the north pins (x = 100 to 150 um, y = 250 to 300 um: 149).
The bank words of all four banks run to the slot buffer's read selection, which the placer put at the foot of the third bank, so the 256-bit words of the west pair cross about 100 um of the north arm horizontally on M4 and M6.
The wider channels do not help with that crossing; the floorplan trials without a tree (fp-a, 183) already showed the same place.
Revision B's east arm is 64.8 um shorter, its logic sits closer, and it overflows half as much at the same places.
Moving the read selection of each bank pair into that pair's channel, so that only the selected words cross the arm, is the next floorplan step; it was not tried.
No detailed route was started.

Stage times
-----------

``scripts/stage_usage.py`` on both build folders (the stages before stitching ran before the stages recorded their usage; global route was stopped, see above):

.. code-block:: text

   stage    revision A           revision B
   stitch   1.5 min, 3.2 GB      1.4 min, 3.1 GB
   place    53.0 min, 3.2 GB     46.2 min, 3.0 GB
   cts      59.6 min, 6.1 GB     54.0 min, 5.8 GB

Synthesis took about 8 minutes, the grid 5.0 minutes and global placement about 6 minutes a revision (the grid's figure is from the CI run of commit 8369c6a, the others from the logs' times); the 5-pass global route took 27 min 54 s and 10.6 GB on revision A.
A whole ``make signoff`` has not been timed.

What did not run
----------------

No detailed route, ECO, finish, GDS or sign-off of pass-3 ran, because both global routes overflow.
The hold margin is still the one the sign-off command's notes give; the ECO stage that prints the block's own difference between estimate and extraction has not run.
No congestion picture of grt-p3 was drawn: the overflow locations above are counted from the router's congestion report, and two attempts to draw the report's boxes over the layout with OpenROAD's image command failed on its marker interface in batch mode.
The descriptor staging RTL (commit 4b651e8), which answers revision A's worst setup path, has not been laid out.
