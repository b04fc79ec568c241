place-a-6
=========

The committed flow of commit d273a11 (``make place``, four threads) on the RTL of that commit, with three RTL changes against place-a-5, one for each of its three worst paths:

- the selector counts a prefetched class word from its register instead of registering the count beside it (commit ca1faa8; the count is equal in every cycle),
- the slot buffer's bank address and enable take each reader's own bank match below the ingress write (commit d273a11; equal logic, one gate fewer for the prefetch),
- the report counters take the pop from a second register beside them (commit d273a11; they now move at the third edge after a transfer).

.. code-block:: text

   223757 cells                        (synthesis: 44,183 flip-flops, 956 clock gates, 20,018 buffers)
   lockup latches: 151
   pass utilization 50.22% (cells, taps and macros 53551 um2 in 106622 um2)
   pass revision B at 55.23%, strip 64.800 um
   pass 16 chains of 2760 to 2761 flops, 44169 scan flops, 14 synchronizer flops outside the chains
          0* | ... | -520.833 |   -68930.6 |  -310978.8 |   3958 | u_slot_buffer.g_bank\[0\].u_bank.u_macro/addr_in[7]
       final | ... |   -7.749 |       -1.6 |       -9.7 |    223 | u_p2_compactor.head_counts\[16\]$_DFF_P_/D
   worst slack max -7.6
   tns max -7.6
   Design area 54578 um^2 41% utilization.
   cells 234389, SLVT 29605 (12.6%)

After legalization one endpoint fails, by 7.6 ps, within the placement target of -50 ps (5% of the period) with estimated wires and ideal clocks.
It is a map SRAM's read (240 ps from clock to data at SS) through a chain of XNORs, the count of class bits in the part-2 compactor, into ``head_counts``.
The slot buffer's addresses and the report counters are no longer among the worst endpoints.

================== ============ ============ ============ ============ ============
figure             place-a-1    place-a-3    place-a-4    place-a-5    place-a-6
================== ============ ============ ============ ============ ============
RTL                a464193      536df5d      7db048b      98629b1      d273a11
cells after place  234,510      235,785      235,089      235,733      234,389
WNS at SS          -85.6 ps     -485.2 ps    -272.1 ps    -52.4 ps     -7.6 ps
TNS at SS          -44,360 ps   -395,282 ps  -56,536 ps   -4,187 ps    -7.6 ps
SLVT share         12.9%        11.7%        13.9%        12.3%        12.6%
================== ============ ============ ============ ============ ============

The stitch put 151 lockup latches on the chain hops between the ring and core trees, against 104 on place-a-5, since the chains follow the new placement.
The clock tree of this placement was started as run cts-a6.
