place-a-5
=========

The committed flow of commit 98629b1 (``make place``, four threads) on the RTL of that commit, which gives the west, south and east port gating three reset taps of their own.

.. code-block:: text

   224192 4.95E+04 cells                 (synthesis)
   lockup latches: 104
   pass utilization 50.32% (cells, taps and macros 53655 um2 in 106622 um2)
   pass revision B at 55.19%, strip 63.072 um
   pass 16 chains of 2761 to 2762 flops, 44190 scan flops, 14 synchronizer flops outside the chains
          0* | ... | -471.081 |   -78726.8 |  -378393.1 |   5175 | u_p1_recover.g_bank\[3\]...
       final | ... |  -53.415 |    -2569.6 |    -4595.7 |    625 | u_slot_buffer.g_bank\[1\].u_bank.u_macro/addr_in[4]
   worst slack max -52.4
   tns max -4187.0
   cells 235733, SLVT 28991 (12.3%)

The port taps took the reset off the port paths: no port is among the worst endpoints.
Setup repair ended at -52.4 ps with 625 endpoints failing, 2.4 ps short of the placement target of -50 ps (5% of the period), with estimated wires and ideal clocks.
The worst path is a map SRAM read (240 ps from clock to data at SS) into the prefetch's population count of 32 class bits:

.. code-block:: text

   Startpoint: g_map[0].u_map_builder.map_memory.u_macro (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_cand_select.g_prefetch[0].word_count[4]$_DFF_P_
     ^ g_map[0].u_map_builder.map_memory.u_macro/clk (fakeram_256x128)
     v g_map[0].u_map_builder.map_memory.u_macro/rd_out[47] (fakeram_256x128)
     ... an XNOR and majority adder tree of 18 cells ...
     ^ u_cand_select.g_prefetch[0].word_count[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
               -52.4   slack

The next endpoints are a slot-buffer bank's address (-52.2 ps) and the top bits of the report counters (-51.3 ps).
Counting the class bits one cycle after they are registered would take the SRAM read off the adder tree; the prefetch is not on the verdict's critical cycle count, but the change was not made or checked.

================== ============ ============ ============ ============
figure             place-a-1    place-a-3    place-a-4    place-a-5
================== ============ ============ ============ ============
RTL                a464193      536df5d      7db048b      98629b1
cells after place  234,510      235,785      235,089      235,733
WNS at SS          -85.6 ps     -485.2 ps    -272.1 ps    -52.4 ps
TNS at SS          -44,360 ps   -395,282 ps  -56,536 ps   -4,187 ps
SLVT share         12.9%        11.7%        13.9%        12.3%
================== ============ ============ ============ ============

No clock tree has been built on this placement yet.
