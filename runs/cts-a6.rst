cts-a6
======

The clock-tree stage of commit d273a11's flow (``make cts``, four threads, about two hours beside the detailed route of route-a4) on the placed database of run place-a-6, the frozen RTL.

.. code-block:: text

   worst slack max -304.5          (before repair, propagated clocks)
   worst slack min -456.0
   [INFO RSZ-0094] Found 3462 endpoints with setup violations.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 32664 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 24098 hold buffers.
   worst clock-tree slew 204.5 ps at clkbuf_leaf_7_u_ingress.descriptors.allocation_entry[0].entry_clk/A
   tns max -30788.7
   Design area 59338 um^2 45% utilization.

========================== ============ ============ ==============================================================
figure                     cts-a4       cts-a6       worst path of cts-a6
========================== ============ ============ ==============================================================
placement                  place-a-4    place-a-6
setup at SS, ``clk``       -287.4 ps    -123.1 ps    map 2's SRAM read into the part-2 compactor's ``next_counts``
setup TNS at SS            -137,765 ps  -30,789 ps
hold at FF, ``clk``        -102.5 ps    -113.5 ps
hold at FF, ``scan_clk``   -211.2 ps    -234.6 ps    into the control crossing's request synchronizer, first stage
hold buffers               31,346       24,098
``clk`` latency            160-1020 ps  313-905 ps   registers from part-1 recovery's lanes to a map builder's stage
========================== ============ ============ ==============================================================

The worst setup path now starts at an SRAM that the tree clocks late: map 2's SRAM sees its clock at 784.3 ps and the compactor register that captures its read at 593.9 ps, so 190 ps of the 240 ps read time are skew against the path.
The stage hangs each SRAM beside the nearest register leaf buffer and gives it a buffer of its own, so it arrives one buffer later than that leaf's registers, and that leaf lies in the map builder's region, whose branch is among the latest of the tree.
An SRAM whose read time is a quarter of the period should be clocked early, from a net above the leaves, rather than at the leaves' depth; that change is not made.

The hold misses in shift mode are the same kind as in cts-a4: the ring's and the crossings' registers are clocked about 300 ps before the core's on ``scan_clk``, and functional paths between them are timed there as paths within one clock.
No global route has been run on this tree yet.

Global route (grt-a6)
---------------------

Commit 390fede's stage (``make global_route GRT_CONGESTION_ITERATIONS=5 ROUTE_REPAIR=0 ROUTE_DIRTY=1``, four threads) on this tree; the route was first started beside the sign-off run of route-a4, stopped for memory, and run again alone:

.. code-block:: text

   M2    1501565    980080   65.27%    186
   M3    1982514   1145246   57.77%    566
   M4    2387900   1419389   59.44%    337
   M5    1834468    705764   38.47%    271
   M6    2552288   1039501   40.73%    449
   M7    1581794    256018   16.19%    125
   Total 11840529  5545998   46.84%   1934
   worst slack max -197.3          (global-route parasitics, no repair)
   worst slack min -324.4
   worst clock-tree slew 338.9 ps at clkbuf_leaf_21_u_p1_recover.u_deinterleave.g_stage[9].u_stage_gate.gated_clk/A

Overflow by 25 um square in die coordinates:

.. code-block:: text

    y\x   100  125  150  175  200  225  250  275
    200     2    5    6   32   20    0    0    0
    175     1    5    8   15   73    8    0    0
    150     5   53   67  113  115  217  404   43
    125     0  108   50   22   63   20    0    0
    100     0   52   31    6   12    6    0    0
     75     0   19   28    1    0    0    0    0
     50     0   33   17    0    0    0    0    0
     25     1   57   37    0    0    0    0    0
      0     0   43   25    0    0    0    0    0

Against grt-a4-2 (same router settings) the overflow falls from 6,459 to 1,934, with 7,000 fewer hold buffers in the tree and the frozen RTL's placement; it lies in the same two places, the channel between maps 2 and 3 and the middle of the L, now mostly in the row of squares at y 150 to 175 under the notch's corner.
No detailed route has been run on it.
