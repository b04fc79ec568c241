route-a6
========

The frozen RTL's pass to GDS: ``make signoff GRT_CONGESTION_ITERATIONS=5 ROUTE_REPAIR=0 ROUTE_DIRTY=1 DRT_END_ITERATION=5`` in a fresh clone of commit 7e40d4a, with ``build/`` linked to the stage cache.
Synthesis through global route were found up to date by content (the stages of place-a-6, cts-a6 and grt-a6, see ``cts-a6.rst``), so the make ran the detailed route, finish, GDS stream and pictures, and then the sign-off (run signoff-a6).
As in route-a4 the route stages carry on past overflow and violations, the router's passes are bounded, and no timing repair runs after the tree.

Detailed route
--------------

Eight threads (``DRT_CORES``), 3 h 32 min, 33.3 GB at the most (the router's lines):

.. code-block:: text

   [INFO DRT-0166] Complete pin access.                          11 min
   0th optimization iteration  Number of violations = 278950.   53 min
   1st                         Number of violations = 93104.    47 min
   2nd                         Number of violations = 90888.    45 min
   3rd                         Number of violations = 19489.    32 min
   4th                         Number of violations = 10325.    20 min
   5th                         Number of violations = 7542.     15 min
   router violations: 7542
   MISS: detailed route leaves 7542 violations, carried on (ROUTE_DIRTY = 1)

By kind, from the router's report: 5,686 shorts (5,484 on M3, 133 on M6), 1,209 metal spacing (1,064 on M3), 345 rechecks, 204 end-of-line keep-outs, 47 end-of-line spacing, 45 cut spacing and 6 cut shorts.
By 25 um square in die coordinates:

.. code-block:: text

    y\x     0   25   50   75  100  125  150  175  200  225  250  275  300  325  350  375  400  425
    275      0   10    5    1   92  110  105   11   10    6    0    0    0    0    0    0    0    0
    250      0    9   11    0   84   79  131    7   18   15    0    0    0    0    0    0    0    0
    225      0   15    1    1  111  121  123    3   10    7    0    0    0    0    0    0    0    0
    200      9   26   68   77   91  167  135  136   87   34   16    0    0    0    0    0    0    0
    175      9   24   56   75  108  162  127  157  314   93   35    0    0    0    0    0    0    0
    150     14   17   34   48   36  119  161  200   82  197  202    6    0    0    1    2    1    0
    125     30   24   54   47   47  108   60   48   66   19    2    9    9   14   14   47   26   22
    100     29   71   53   42   30  133  114   63   58   58   15    9    8   18   16   41   38   23
     75     27    7   18   19   14   55  134   76   53   46   23    7    9   12   10   23   38   36
     50     23    3    6   12    6   42   59   33   25   29   13   15    7   11    6   36   51   41
     25      7    5    6    2    3   50   94   30   12   18   28    8    6    7   16   44   46   27
      0     12    2    7    1    8   92   76   31   17   15   31    8    0    3   13   55   30   20

Against route-a4 (place-a-4, 6,459 overflow) the count falls from 11,887 to 7,542 with the same passes, and the pin channel between maps 2 and 3 (x 125 to 175, y 0 to 85) is no longer the worst place.
Most violations now lie in the middle of the L, at x 125 to 275 and y 150 to 225, and in the channel between slot-buffer banks 1 and 2 (x 100 to 175, y 200 to 300): the same squares as grt-a6's overflow.
The picture below shows the middle of the L sparsely placed, so the shorts there come from wires that cross it between the north arm and the south arm, not from crowded cells.

Finish and GDS
--------------

The finish stage of the same make (fillers, database, DEF and netlist, extraction with the kit's rules, timing at both corners on the extracted parasitics, the flow's own grid analysis) and the stream to GDS (621 MB) ended 25 min after the detailed route.
Its lines, on the extracted parasitics with no repair after the tree:

.. code-block:: text

   clk latency at the registers, rise: 335.8 to 923.7 ps (both corners loaded)
   worst clock-tree slew 387.3 ps at clkbuf_leaf_21_u_p1_recover.u_deinterleave.g_stage[9].u_stage_gate.gated_clk/A
   corner slow   setup: clk -328.8   cfg_clk 1248.4   scan_clk 4242.7   path delay 169.3
                 hold:  clk -143.7   cfg_clk 25.7     scan_clk -364.5
   corner fast   setup: clk 46.3     cfg_clk 1566.5   scan_clk 4524.0   path delay 470.6
                 hold:  clk -137.2   cfg_clk 12.1     scan_clk -257.5
   tns max -437172.9
   max slew: 3,488 pins listed over the limit, the worst 785.3 ps at u_core_clock_mux.u_mux/A2 against 320 ps
   Worstcase IR drop: 1.90e-02 V (VDD, 3.01%), 2.31e-02 V (VSS, 3.67%) at 0.63 V, 0.265 W of the tool's default activity
   Design area 59338 um^2 45% utilization.

.. image:: route-a6-final.png
   :alt: routed layout of route-a6 with the placement density drawn over it; the notch is empty and the middle of the L sparse

The picture (``scripts/layout_image.tcl`` on ``6_final.odb``, made by the same make) shows the routed block with the placement density over it.

Against route-a4, setup at SS improves from -471.5 to -328.8 ps and the slew misses from 4,842 to 3,488, while hold in shift mode stays near -365 ps: the ring's tree is still clocked about 550 ps before the core's (``cts-a6.rst``).
The worst slew is on the core clock mux's ``scan_clk`` input, which no tree buffers.
The flow's grid figures use the tool's default activity; the sign-off's own figure with the workload is that of run signoff-a6.
