cts-a1 and grt-a1
=================

The clock-tree stage (``flow/cts.tcl`` as in commit d43576a, eight threads) on the placed database of run place-a-1, RTL of commit a464193, followed by global routing.
This is the first clock tree and the first global route of the full design.
Synthesis, floorplan and placement are those of place-a-1, so the selector fix, the reset taps and the wider map channels are not in it.

.. image:: cts-a1-density.png
   :alt: placement density of run cts-a1, densest under the north banks and beside the maps, sparse in the middle of the west arm

The picture (``scripts/layout_image.tcl`` on ``4_cts.odb``) shows the placement density after the tree and its repair: red is dense, blue sparse.
The logic gathers under the slot-buffer banks in the north and around the maps and path memories in the south, and the middle of the west arm is sparse.

Clock tree
----------

The tree is that of trial tree-a1-3 (``clock-tree-a1.rst``): level balancing across the 955 clock gates, ``BUFx12`` throughout, the 13 SRAMs hung beside the nearest register leaf.
Arrivals at SS after repair, estimated wires with the clock wires as M5, all 45,117 register, clock-gate and SRAM clock pins of ``clk``:

============================== ==========
figure                         value
============================== ==========
5th percentile                 598.0 ps
median                         662.0 ps
95th percentile                707.6 ps
latest register                864.8 ps
slot-buffer SRAMs              764 to 766 ps
worst clock-pin slew           273.1 ps, at the input of ``clkbuf_leaf_403_core_clk_regs``
============================== ==========

The own clock-arrival check (``scripts/README.rst``) fails on this database: at SS 10 of the 13 SRAM clock pins lie more than 50 ps from the registers' mean, the slot-buffer banks up to 196.1 ps late.
The five latest leaves (784 to 865 ps) and the 273 ps slew come from one branch that the builder left long; it was not looked into further.

Repair
------

Setup repair at both corners ran one pass over the 3,592 failing endpoints, then hold repair inserted 26,713 hold buffers and stopped with RSZ-0064 (hold not met within margin).
The stage took 1 h 9 min and 7.1 GB.

.. code-block:: text

   [INFO RSZ-0045] Inserted 258 buffers, 2 to split loads.
   [INFO RSZ-0051] Resized 3163 instances: 1050 up, 0 up match, 0 down, 2113 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 32495 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 26713 hold buffers.
   Design area 59323 um^2 45% utilization.

================== ============== ============
group              setup (slow)   hold (fast)
================== ============== ============
``clk``            -187.9 ps      -121.9 ps
``scan_clk``       5,964.5 ps     -289.7 ps
``cfg_clk``        1,316.1 ps     15.0 ps
total negative     -98,340.6 ps
================== ============== ============

The worst setup paths are those of place-a-1 (the selector's chosen part-2 count, fixed in RTL since) made about 90 ps worse by the tree.
The worst hold path is a scan hop from a ring register to a core register:

.. code-block:: text

   Startpoint: u_ring_node.ring_out_data[14]$_DFFE_PP_ (clocked by scan_clk)
   Endpoint: u_p1_report.allocs[8]$_SDFFE_PP0P_ (clocked by scan_clk)
    157.3  157.3   clock network delay (propagated)
     37.4  229.6 v hold8076/Y (HB4xp67_ASAP7_75t_L)
    510.0  510.0   clock network delay (propagated)
           -289.7   slack (VIOLATED)

In shift mode the ring tree (about 170 ps) and the core tree (about 660 ps) both carry ``scan_clk``, and the chains, stitched by location, pass 42 times from a ring register to a core register (counted on the placed database).
Hold repair leaves these hops; a lockup latch on each, clocked by the ring side, is the usual cure and is not in the flow yet.

Global route
------------

The flow's global-route stage (``flow/global_route.tcl``, 50 congestion iterations) was started on this database and was still in its extra iterations after 50 minutes.
A judging run with the same layers and adjustments and 5 congestion iterations (run grt-a1, 8 minutes) ended with overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1502354        979877           65.22%             3 /  2 / 465
   M3             1982557       1111364           56.06%             1 /  3 / 856
   M4             2128353       1377277           64.71%             3 /  1 / 1949
   M5             1834766        793258           43.23%             1 /  3 / 292
   M6             2214530       1074625           48.53%             3 /  1 / 2638
   M7             1580449        300790           19.03%             0 /  2 / 144
   Total         11243009       5637191           50.14%            11 / 12 / 6344

The overflow is shallow (at most 3 tracks on any edge) and gathered in a few places.
Summed over 50 um tiles of the congestion report (lower-left corners in um):

========== ========
tile       overflow
========== ========
(100, 0)   1,617
(100, 50)  1,464
(200, 150) 703
(200, 100) 567
(150, 100) 351
(150, 150) 350
others     1,292
========== ========

The first two tiles hold the east pair of map SRAMs and the 15 um pin channel between them, which their 2 x 128 data pins and the map builders' logic share.
The floorplan now widens the channels that two maps' pins face to 25 um.
The tiles at (150 to 250, 100 to 200) lie around the notch's corner, where part-1 recovery, the decoder and the selector meet; no change was made for them.
No detailed route was started, as the flow requires no overflow first.
