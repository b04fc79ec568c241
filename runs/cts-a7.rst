cts-a7
======

A trial of the clock-tree stage on branch ``cts-a7`` (commit 34a7ea1, ``make cts``, four threads, 2 h 55 min, 7.3 GB), on the placed database of place-a-6, the frozen RTL.
It is not yet in the flow of ``main``: the sign-off pass of the current flow (route-a6 and signoff-a6) runs from the cached tree of cts-a6, and a new tree reruns every later stage.

What the stage adds
-------------------

After the tree is built, the stage times it and

1. puts a ``BUFx4`` in front of the clock pin of each clock gate whose registers' median arrival lies more than 12 ps before the free registers' median, one buffer a gate a round (five rounds, 1,187 buffers);
2. puts ``BUFx4`` buffers between the ring's clock mux and its tree until the ring's median arrival is within 12 ps of the core's (18 buffers), since in shift mode ``scan_clk`` drives both trees;
3. hangs each SRAM clock pin, through a ``BUFx12`` of its own, on the free-tree net whose arrival plus 25 ps for the buffer and 1 ps a micrometre of wire comes nearest the free registers' median less 30 ps.

The first try of step 3 took the buffer and its wire as 30 ps, whatever the distance, and clocked the SRAMs 719 to 849 ps against an aim of 711 ps; the delays of step 3 were measured there, and that try was stopped before repair.
The doc section Clock tree on the branch describes the steps.

Clock arrivals
--------------

``scripts/clock_sinks.tcl`` at SS with estimated wires, on the databases of cts-a6 and cts-a7 (late rising arrival, ps):

.. code-block:: text

                                   cts-a6                        cts-a7
   sinks            count     min  median     max         min  median     max
   free registers   12925   694.9   727.1   905.0       694.9   727.5   905.0
   gated registers  31094   569.4   687.9   753.2       670.8   726.9   791.1
   clock gates        958   407.8   617.6   674.5       486.8   647.2   674.5
   SRAM clock pins     13   734.4   747.5   823.7       684.6   692.9   702.0
   ring registers     315   169.7   177.7   199.0       636.8   644.8   666.1

   core registers by 25 ps bin, cts-a7:  675: 448   700: 19,024   725: 21,494   750: 2,475   775: 478   other: 100

The ring's tree was balanced with both corners loaded, where its median reached 752.3 ps against the core's 761.2 ps; timed at SS alone it lies 83 ps before the core's, against 550 ps on cts-a6.

Timing after repair
-------------------

The stage's own report, both corners loaded, estimated wires:

========================== ============ ============
figure                     cts-a6       cts-a7
========================== ============ ============
setup before repair        -304.5 ps    -256.8 ps
hold before repair         -456.0 ps    -138.9 ps
hold TNS before repair     -354.9 ns    -295.6 ns
setup at SS, ``clk``       -123.1 ps    -83.2 ps
setup TNS                  -30,789 ps   -12,328 ps
hold at FF, ``clk``        -113.5 ps    -69.1 ps
hold at FF, ``scan_clk``   -234.6 ps    -69.1 ps
hold buffers               24,098       20,083
worst clock-pin slew       204.5 ps     253.4 ps
========================== ============ ============

The worst setup endpoint after repair is an address input of slot-buffer bank 0's SRAM, which the new rule clocks 30 ps early; the worst hold endpoint is a functional input of the ingress's descriptor staging, -97.4 ps at SS on ``clk`` (-63.0 ps on ``scan_clk``), which repair left.
The endpoints that the hold repair's log lists are nearly all scan inputs, so the buffers most likely go on scan hops, where the SDFH scan input's hold and the 15 ps margin leave little room between registers of different leaves (not counted buffer by buffer); balancing took a sixth of them away.
The worst clock-pin slew is now at the channel memory's clock pin, at the end of a 121 um wire from the buffer beside its chosen net; a second buffer near the pin, or a shorter reach, would mend it.

Not run: global route and everything after it on this tree; the judgement of the trial is at the tree's own report only.
