cts-a4 and grt-a4
=================

The clock-tree stage (``flow/cts.tcl`` as in commit f9cb417, eight threads) on the placed database of run place-a-4 (RTL of commit 7db048b, lockup latches on the ring-to-core scan hops), followed by two global routes with the stage of later commits.
This is the first tree on a placement with lockup latches and reset taps, and the database that the first pass to GDS starts from (``route-a4.rst``).

Clock tree and repair (cts-a4)
------------------------------

The stage's own lines, from its log:

.. code-block:: text

   worst slack max -315.9          (before repair, propagated clocks)
   worst slack min -436.9
   [INFO RSZ-0094] Found 4248 endpoints with setup violations.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 33574 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 31346 hold buffers.
   worst clock-tree slew 153.8 ps at clkbuf_leaf_770_core_clk_regs/A
   Elapsed (wall clock) time: 1:26:59, maximum resident set 6.96 GB

============================== ========================== ===========================================================
figure after repair            value                      where
============================== ========================== ===========================================================
setup at SS, ``clk``           -287.4 ps                  reset tap 11 to ``rpt_valid``: ten wire buffers, 650 ps of wire
setup TNS at SS                -137,765 ps
hold at FF, ``clk``            -102.5 ps                  a scan hop (``SI``) from the selector's prefetch to part-1 recovery, clocks 358 and 525 ps
hold at FF, ``scan_clk``       -211.2 ps                  status crossing's acknowledge into its synchronizer's first stage, clocks 172 and 485 ps
hold at FF, ``cfg_clk``        +15.1 ps
``clk`` latency, all pins      160 to 1,020 ps            latest: a map builder's pattern register in map 1
cell area                      59,460 um2, 45% of the box
============================== ========================== ===========================================================

The worst setup path is the one that place-a-5's port taps later took out of the RTL.
33,574 endpoints needed hold repair, nearly all of them scan hops, which the flow times in functional mode because its SDC leaves ``scan_en`` free.
In shift mode the ring's and the status crossing's registers are clocked some 300 ps before the core's, so their paths into the core's synchronizers fail hold on ``scan_clk``; the lockup latches cover only the chain hops.

First global route (grt-a4-1)
-----------------------------

``flow/global_route.tcl`` of commit ca1faa8 with 10 congestion passes and no repair, 50 minutes:

.. code-block:: text

   M2    1501363   1049117   69.88%   2013
   M3    1982864   1274134   64.26%   2221
   M4    2128455   1452401   68.24%   6084
   M5    1834737    883559   48.16%    674
   M6    2214725   1018906   46.01%   6597
   M7    1581977    339043   21.43%    328
   Total 11244121  6017160   53.51%  17917
   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

The route was lost: ``repair_antennas``, with no diode cell in the ASAP7 library, dropped the global routes, and the next parasitics estimate stopped the stage before the database was written.
Commit aa90d81 runs ``repair_antennas`` only where a diode exists and writes the guides and database ahead of the reports.
The overflow was 14,517 horizontal against 3,255 vertical while M5 and M7 were half and a fifth used, so the same commit lowers the horizontal layers' adjustments (M4 0.30 to 0.25, M6 0.20 to 0.10).

Second global route (grt-a4-2)
------------------------------

Commit aa90d81's stage with 5 congestion passes and no repair (``GRT_CONGESTION_ITERATIONS=5 ROUTE_REPAIR=0 ROUTE_DIRTY=1``), 25 minutes including 11 minutes of pin access, 13 GB:

.. code-block:: text

   M2    1501363    994410   66.23%    778
   M3    1982864   1172730   59.14%   1001
   M4    2387873   1458732   61.09%   1764
   M5    1834737    766490   41.78%    413
   M6    2552262   1072777   42.03%   2281
   M7    1581977    292391   18.48%    222
   Total 11841076  5757530   48.62%   6459
   worst slack max -286.5          (global-route parasitics, no repair)
   worst slack min -372.6
   worst clock-tree slew 301.8 ps at u_p2_compactor.word_data[1]$_DFF_P_/CLK

Overflow by 25 um square in die coordinates (x east, y north, the core 2.16 um inside), summed from the router's congestion report:

.. code-block:: text

    y\x   100  125  150  175  200  225  250  275
    175     1    2   11  116   33    6    0    0
    150     0   12  185  524  357  247  323  101
    125     0   53  344  541  174  280   21    0
    100     0   35  125  273  235  179    8    0
     75     0  102  280    2   13   10    0    0
     50     0  239  269    2    0    0    0    0
     25     7  326  243    1    0    1    0    0
      0     0  273  169    0    0    0    1    0

Two places hold nearly all of it:

- x 125 to 175, y 0 to 85: the pin channel between maps 2 and 3 (x 115.2 to 140.0, both maps' pins facing into it on M4) and the strip east of map 3.
  Everything that leaves that channel eastward must cross map 3, where only M6 runs horizontally.
  The channel between maps 0 and 1 has the same width and no overflow, since its traffic leaves westward and northward into free rows.
- x 150 to 275, y 100 to 175: the middle of the L, where the slot buffer's words, the map rows and the streams cross between the north banks, the maps and the back end.

Neither is cured by the router's settings.
A floorplan that turns every map's pins east, each into a channel of its own, halves the traffic of each channel and opens map 3's side to the core; it is not yet made.
