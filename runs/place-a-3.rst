place-a-3
=========

The flow of commit be0c4a4 (``make place``, four threads, in its own worktree) on the RTL of commit 536df5d, which registers the selector's field value and part-2 job offer.
Synthesis was taken over from run place-a-2 (same RTL and settings, identical stage hash).

.. code-block:: text

   cells 34554 um2, macros 18586 um2
   revision a: box 447.120 x 298.080 um, notch from x 268.272 y 149.040, strip 62.640 um, east edge 447.120
   scan chains: 16, flops 2760 to 2761 a chain
   [INFO RSZ-0038] Inserted 9128 buffers in 3591 nets.
          0* | ... | -963.699 |   -99981.1 |  -942732.1 |   6776 | rpt_valid
       1200* | ... | -490.744 |   -99359.6 |  -548588.4 |   6776 | rpt_valid
   worst slack max -485.2
   tns max -395281.8
   cells 235785, SLVT 27563 (11.7%)

The two paths that led place-a-1 are gone from the worst endpoints, but the block is worse as a whole: -485.2 ps against -85.6 ps.
The worst path runs from the core reset synchronizer's second stage through about 25 buffers to the gating of ``rpt_valid``:

.. code-block:: text

   Startpoint: u_core_reset_sync.second_stage$_DFF_P_
   Endpoint: rpt_valid (output port clocked by clk)
     0.0    0.0 ^ u_core_reset_sync.second_stage$_DFF_P_/CLK (DFFHQNx1_ASAP7_75t_SL)
    48.9   48.9 ^ u_core_reset_sync.second_stage$_DFF_P_/QN (DFFHQNx1_ASAP7_75t_SL)
    37.3  110.1 v wire6646/Y (BUFx6f_ASAP7_75t_SL)
    ... 20 more wire and repair buffers of BUFx12f ...
    34.4  860.8 v wire3371/Y (BUFx12f_ASAP7_75t_SL)

The next nine endpoints are registers with a synchronous reset (``SDFF_PP0`` in their names) in the slot buffer, part-1 recovery, the report and ingress, which points to the same net; their paths were not printed.
In place-a-1 the same net cost -78.6 ps at ``rpt_valid``, so how far one register must drive the reset depends on where the placer puts it.
The RTL of commit 7db048b registers the synchronized reset once more in a tap beside each unit (run place-a-4).

================== ============ ============
figure             place-a-1    place-a-3
================== ============ ============
RTL                a464193      536df5d
cells after place  234,510      235,785
WNS at SS          -85.6 ps     -485.2 ps
TNS at SS          -44,360 ps   -395,282 ps
SLVT share         12.9%        11.7%
================== ============ ============

The setup repair ended after 1,200 endpoints with RSZ-0062, against 2,900 on place-a-1; why it stopped earlier was not found.
