place-a-4
=========

The committed flow of commit 5e35ddd (``make place``, four threads) on the RTL of commit 7db048b, which adds the 13 reset taps to the selector fix of 536df5d.
The flow now widens the pin channels between facing map SRAMs to 25 um and puts a lockup latch on every scan hop between the ring and core trees.

.. code-block:: text

   224131 4.95E+04 cells                 (synthesis, 20,227 buffers, 44,201 flip-flops, 956 clock gates)
   pass box 447.120 x 298.080 um, 1.500:1
   pass utilization 50.26% (cells, taps and macros 53593 um2 in 106622 um2)
   pass revision B at 55.20%, strip 63.936 um
   pass 16 chains of 2761 to 2762 flops, 44187 scan flops, 14 synchronizer flops outside the chains
   lockup latches: 90
   [INFO RSZ-0094] Found 4810 endpoints with setup violations.
          0* | ... | -529.587 |   -78220.8 |  -388335.5 |   4810 | rpt_valid
       final | ... | -273.544 |   -14321.5 |   -59395.1 |   1970 | rpt_valid
   worst slack max -272.1
   tns max -56535.6
   cells 235089, SLVT 32769 (13.9%)

The taps took the reset off the worst paths inside the units, but not off the port.
The worst path starts at the report's tap and runs through ten wire buffers (about 640 ps) to the gating of ``rpt_valid`` on the east edge, where the output budget leaves 470 ps:

.. code-block:: text

   Startpoint: g_reset_tap[11].u_reset_tap.u_flop (rising edge-triggered flip-flop clocked by clk)
   Endpoint: rpt_valid (output port clocked by clk)
     38.5   38.5 v g_reset_tap[11].u_reset_tap.u_flop/QN (SDFHx4_ASAP7_75t_SL)
     46.2   84.7 v _344851_/Y (AO21x2_ASAP7_75t_SL)
     54.4  139.1 v wire6598/Y (BUFx6f_ASAP7_75t_SL)
     ... eight more wire buffers ...
     74.1  647.1 v wire3924/Y (BUFx12f_ASAP7_75t_SL)
     77.4  724.5 v _368304_/Y (AND2x6_ASAP7_75t_SL)
            -272.1   slack (VIOLATED)

The tap sits among the report unit's registers, which the placer put far from the east edge, so the gating of a port needs a tap of its own beside the port, or the valid needs a register there.
The next endpoints are the part-2 compactor's dense data and head counts (-188 and -174 ps), SRAM control and address inputs of a map and a slot-buffer bank (-140 ps), and ``sch_tag`` (-128 ps).

================== ============ ============ ============
figure             place-a-1    place-a-3    place-a-4
================== ============ ============ ============
RTL                a464193      536df5d      7db048b
cells after place  234,510      235,785      235,089
failing endpoints  not printed  not printed  1,970
WNS at SS          -85.6 ps     -485.2 ps    -272.1 ps
TNS at SS          -44,360 ps   -395,282 ps  -56,536 ps
SLVT share         12.9%        11.7%        13.9%
================== ============ ============ ============

The placement target (no worse than -50 ps) is missed, and the worst slack is more than three times that of place-a-1, on a path that place-a-1 did not have at the top.
The early sign-off check (``signoff run --early``) passed on this run's stitched database: taps, exceptions, constrained and sdc, 22 of 22 items in the sdc check.
