place-trial-1
=============

The first synthesized netlist (run synth-1, 258,288 cells) was taken from its power-grid database through global placement, scan stitching and placement, to find what the flow needs at this size before the final RTL was synthesized.
It ran with 8 threads in a scratch folder, so it is a trial and not a result of the committed flow.

Global placement
----------------

With ``-timing_driven`` the placer's in-loop repair ran for over 30 minutes in its first round and made no visible progress after that:

.. code-block:: text

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [INFO GPL-0101]    Iter: 294, overflow: 0.633, keep resizer changes at: 1, HPWL: 1998037656

Without it, routability-driven placement finished in 375 s, with 8.8% inflation.
Timing is repaired once, in the place stage, so ``flow/global_place.tcl`` no longer asks for timing-driven placement.

Scan enable
-----------

The scan stage connects every scan flip-flop's SE pin to the ``scan_en`` port, one net of about 46,400 pins.
``repair_design`` in the place stage then spent over 40 minutes on that net, and a stack trace showed it re-estimating the net's Steiner tree for every buffer (``EstimateParasitics::estimateWireParasiticSteiner`` under ``RepairDesign::repairNet``).
``flow/stitch.tcl`` now builds the tree itself along each chain: a BUFx4 for every 24 flip-flops at their centre, and a BUFx12 for each chain.
With that tree, the place stage's ``repair_design`` finished, inserting 6,316 buffers in 2,650 nets, and the whole place stage took 1,199 s.

Timing
------

.. code-block:: text

   worst slack max -1103.7
   tns max -2990779.2
   ring_out_valid (output)              -1000.00  103.74 -1103.74 (VIOLATED)
   rpt_valid (output)                    500.00 1137.47 -637.47 (VIOLATED)
   u_polar_dec.half$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  971.54 1438.30 -466.76 (VIOLATED)
   u_p1_report.truncs[31]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)  941.82 1604.64 -662.82 (VIOLATED)

Three causes stood out.
The handshake outputs failed because the flow SDC bounded every path from ``rst_n`` and ``cfg_rst_n`` by 1 ns, and with ``test_mode`` free the reset synchronizers' test bypass carries the ports straight to every synchronous reset and to the port gating.
That path exists only in shift mode, so the flow SDC now bounds the reset ports only into the synchronizers' first stages, and sign-off times the bypass in shift mode.
The report counters took ``rpt_ready`` through a 32-bit increment in one cycle; they now count a registered pop.
The decoder's paths ran from its window and pointer selects through the processing elements; its operands are now registered.
All three changes are in the RTL and SDC of the final run.

================== ======================
figure             place-trial-1
================== ======================
cells              266,584
SLVT               28,257 (10.6%)
standard-cell area 57,972 um2
worst setup slack  -1,103.7 ps
total negative     -2,990,779 ps
================== ======================
