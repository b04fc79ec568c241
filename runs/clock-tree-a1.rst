Clock-tree trials on place-a-1
==============================

The tree stage (``flow/cts.tcl`` with ``CTS_STOP_AFTER_TREE`` set, eight threads, about three minutes) was run several times on the placed database of run place-a-1, to judge the tree before any repair.
Arrivals were read at SS with estimated wires (clock wires as M5) and propagated clocks, one corner loaded, at all 45,117 register, clock-gate and SRAM clock pins.
The slack figures are from the same database with the flow constraints, before repair.

================ =========================================================== ================================================================
run              change                                                      result
================ =========================================================== ================================================================
tree-a1-1        stock level handling, SRAMs beside the nearest leaf that     ``clk`` 287 to 865 ps. One SRAM was hung on a delay buffer of the
                 drives a sequential cell                                     gates' tree, 287 ps, far ahead of the registers.
tree-a1-2        ``-balance_levels``, SRAMs on the deepest leaves only        registers 628 to 709 ps (5th to 95th percentile), but the
                                                                              deepest leaves lie in one corner and the SRAMs were clocked at
                                                                              1,029 to 1,837 ps through wires of up to 530 um
tree-a1-3        ``-balance_levels``, SRAMs beside the nearest register leaf  registers 628 to 710 ps, median 674 ps, five leaves at 784 to
                 (clock gates not counted as registers)                       865 ps, slot-buffer SRAMs 764 to 766 ps. Kept.
tree-a1-4        as tree-a1-3, SRAMs one level above the leaf buffers         read paths unchanged, SRAM-input misses among the 2,000 worst
                                                                              endpoints up from 31 (-1.6 ns) to 50 (-4.6 ns). Dropped.
clone-a1         as tree-a1-3, every clock gate split into copies of at most  1,699 copies. The copies' enables were left unbuffered
                 16 registers before the tree                                 (-1.94 ns), and a copy's clock pin still lay about 170 ps ahead
                                                                              of the registers it gates. Dropped.
================ =========================================================== ================================================================

Before repair, tree-a1-3 left a worst slack of -377.7 ps at SS, and 459 of the 2,000 worst endpoints were clock-gate enables.
The worst one is typical:

.. code-block:: text

   Startpoint: u_cand_select.decide_index[1]$_SDFFE_PP0P_
   Endpoint: u_cand_select.u_verdict_gate.u_icg (rising clock gating-check end-point clocked by clk)
        675.2  675.2   clock network delay (propagated)
     8   46.2  856.7 v _213058_/Y (BUFx12f_ASAP7_75t_SL)
    10   25.2  881.9 v _213059_/Y (BUFx12f_ASAP7_75t_SL)
    10   27.4  909.3 v _213060_/Y (BUFx4f_ASAP7_75t_SL)
   ... seven more buffers of fanout 10 ...
    10   52.3 1186.5 v _213068_/Y (BUFx6f_ASAP7_75t_SL)
        507.6 1507.6   clock network delay (propagated)
               -377.7   slack (VIOLATED)

The gate's clock pin is clocked 168 ps before the register that launches the path, which is the depth of its subtree and the gate itself, and splitting the gates (clone-a1) did not move it.
The larger share is the chain of synthesis buffers (names from the netlist, fanout 10 each, about 330 ps), which ABC builds for every high-fanout net.
The same chains lie on the part-2 job paths and the slot-buffer addresses.
Removing all synthesis buffers in the scan stage, so that the place stage would buffer those nets from the placement, was tried in run place-a-2 and did not converge (see ``runs/place-a-2.rst``), so the chains are still in the flow.

The setup repair that followed the tree on place-a-1 held its worst slack at -180.6 ps for most of its single pass over the 3,592 failing endpoints, while the total (of those endpoints) fell from -44.6 to -27.0 ns in the first 2,800 of them, at about a second an endpoint.
A bound on this repair with ``-max_iterations 1000`` was tried and had no effect on the pass, so it was taken out again.
