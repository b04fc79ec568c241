route-a4
========

The first pass of the full design to GDS: the detailed route, finish and GDS stream of the global route grt-a4-2 (``cts-a4.rst``), that is of place-a-4's placement and tree (RTL of commit 7db048b), with the route and finish stages of commits bf77c73 and 44ab9b8.
It was run as a first pass, however dirty, so that every later stage and check has a first figure: ``ROUTE_DIRTY=1`` carries on past overflow and routing violations, and ``DRT_END_ITERATION=5`` bounds the router's passes.
The timing repairs on global-route parasitics were left out (``ROUTE_REPAIR=0``).

Detailed route
--------------

Eight threads, 3 h 36 min, 34.4 GB at the most (the router's lines):

.. code-block:: text

   [INFO DRT-0166] Complete pin access.                          9 min
   0th optimization iteration  Number of violations = 299076.   47 min
   1st                         Number of violations = 104989.   40 min
   2nd                         Number of violations = 102227.   39 min
   3rd                         Number of violations = 25719.    33 min
   4th                         Number of violations = 15264.    23 min
   5th                         Number of violations = 11887.    21 min
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0     32      0     19      0    237      0     34      0
   EOL                  0     32      0     25      0     23      0     28      0     72      0      7
   Metal Spacing       43     25      0   1143      0    102      0    122      0    513      0     20
   Recheck              5    153      0    143      0     25      0      0      0      0      0      0
   Short                0     97     12   6945      1     37      0     53      6   1003      2     49
   eolKeepOut           0    131      0     96      0     45      0    133      0    460      0     14
   router violations: 11887
   MISS: detailed route leaves 11887 violations, carried on (ROUTE_DIRTY = 1)

Violations by 25 um square in die coordinates, from the router's report:

.. code-block:: text

    y\x     0   25   50   75  100  125  150  175  200  225  250  275  300  325  350  375  400  425
    275     0   21    9    1  106  174  138    4   31    9    0    0    0    0    0    0    0    0
    250     0   39   18    1  146  190   98    1   13    3    0    0    0    0    0    0    0    0
    225     0   22   12    4   97  126   67    4   13    4    0    0    0    0    0    0    0    0
    200    11   18  116  188  129  154   35  164   53   48   17    0    0    0    0    0    0    0
    175     9   14   61  254  117  128   63  224  195   64   20    0    0    0    0    0    0    0
    150    17   29   36   68   34   21  100  421  401  235  359   22    0    0    1    1    2    3
    125    32   29   35   22    5   30  108  141   82  118   17    0    9   17   21   57   30   13
    100    36   50   41   20   23   25  136  278  268  258   32    0    8   19   19   39   34   21
     75    20   17   23   19   32  208  389  111  117   69   54    9   13   10    6   33   49   31
     50    12    8   15    7    4  444  572   51   32   43   16    9    8    8    8   23   59   33
     25    17   16   12    5    6  516  394   42   15   27   34    9    4    3    8   40   61   26
      0    17    7    5    4    2  289  256   33   11   30   32    7    1    7   13   53   54   13

The violations lie where the global route overflowed: the pin channel between maps 2 and 3 and the strip east of map 3 (x 125 to 175, y 0 to 85), and the middle of the L (x 150 to 275, y 100 to 175), with a third group between the north banks (x 100 to 175, y 175 to 300), the channel between banks 1 and 2.
Three quarters are shorts on M3, the vertical layer that the horizontal overflow spills into.
More router passes would lower the count slowly (15,264 to 11,887 in the last); the cause is the floorplan's channels, as ``cts-a4.rst`` says.

Finish and GDS
--------------

The finish stage (fillers of both threshold flavours, the database, DEF and netlist, extraction with the kit's rules, timing at both corners on the extracted parasitics, the flow's own grid analysis) took 30 min and 18.9 GB; the stream to GDS took under a minute.
Its lines, on the extracted parasitics with no repair after the tree:

.. code-block:: text

   worst clock-tree slew 291.0 ps at clkbuf_leaf_16_u_sch_compactor.u_word_gate.gated_clk/A
   corner slow   setup: clk -471.5   cfg_clk 1195.6   scan_clk 4145.8   path delay 133.4
                 hold:  clk -175.5   cfg_clk 39.2     scan_clk -416.6
   corner fast   setup: clk -160.3   cfg_clk 1553.6   scan_clk 4445.2   path delay 444.4
                 hold:  clk -164.2   cfg_clk 2.9      scan_clk -298.4
   tns max -1024417.0
   max slew: 4,842 pins over the limit, up to 1,003 ps against 320 ps; max capacitance: 4 pins
   Worstcase IR drop: 2.39e-02 V (VDD), 2.24e-02 V (VSS) at 0.63 V, 0.27 W of the tool's default activity
   Design area 59460 um^2 45% utilization.

.. image:: route-a4-final.png
   :alt: routed layout of route-a4 with the placement density drawn over it; the notch is empty, the middle of the L sparse

The picture (``scripts/layout_image.tcl`` on ``6_final.odb``) shows the routed block with the placement density over it.

Timing is far from closed: the setup repair on global-route parasitics was left out, the tree was built for place-a-4 (see ``cts-a4.rst``), and the wires detoured around the violations lengthen the worst nets (the slew misses).
The flow's grid analysis, with the tool's default activity rather than the workload, reads 3.8% of drop on VDD; the sign-off's own figure with the workload is in the sign-off record below.
