Pass-8: timing changes to the mended RTL
========================================

Pass-8 lays out the RTL of commit c6b920c, which keeps every mend of pass-6 and pass-7 (commits 71f2707, 272a58a and 624920f) and adds changes for timing only.
It starts from synthesis on a machine with no earlier flow results, so both revisions run every stage again.

RTL changes for timing
----------------------

============================== ===================================================================================
unit                           change
============================== ===================================================================================
descriptor queue               ``ready``'s next value is found for both values of ``accept`` from registered state, and ``accept`` selects last; fin-7's worst path ran from ``in_desc_valid`` through the beat increment and the code-count adder (-105.0 ps at SS)
selector                       ``rec_ready``, the part-2 slot's flags and its candidate select are registered from the records' next values; the written-word test is one comparison
compactors                     the selected lanes of each byte, and whether a word has any, are counted as the map row arrives; one-hot word and half selects; the maps' SRAM reads into ``head_counts`` missed by 70 to 110 ps (place-7, grt-7b-m2)
part-1 report                  each counter steps by bytes, with a register beside each byte that holds whether the byte is all ones; revision B's truncation counter missed by 198.0 ps after placement (place-7b)
part-1 recovery                each quarter of the banks reads its own copy of the lane ranks, and the bank of each lane is kept one-hot
============================== ===================================================================================

Run fn-40 (``signoff run --only lock,design,bench,coverage,mutants -j 10``) passes all five checks on this RTL: bench 17 of 17 items with the stream-rate case in run ``ulsch_lead``, coverage, and both mutant draws, with 19 mutants set aside by the tool's rule and redrawn.
Its figures are those of fn-37 (16 LLRs a cycle at ingress, 523 decode cycles at most, a part-2 latency of 5 cycles, no short stall).
Three mutants of the draws survived:

- bit 16 of the truncation counter stuck at 0 (``rtl/p1_report.sv`` line 157), which needs 65,536 truncations;
- a lane-rank term of bank 9's write address stuck at 0 (``rtl/p1_route.sv`` line 110);
- ``slot_open`` in the selector set instead of cleared by reset (``rtl/cand_select.sv`` line 425).

Each fault was applied to a copy of the RTL, and the twelve bench runs pass on each copy.
None of them can be caught by a bench run, so the bench is unchanged: two change no output for any legal input, and the counter bit needs about ten hours of simulation (``tb/README.rst``, section on surviving mutants).

A Yosys equivalence probe (not a project check: ``equiv_make``, ``equiv_simple -seq 3`` and ``equiv_induct -seq 3`` on the old and new descriptor queue) proves all 24,616 equivalences.
With the beat bound 24 in the new ready changed to 23 it leaves ``ready`` unproven and fails; a first bad input, the code-count term changed from beat 23 to beat 22, was proven equal, because ``ready`` reads that term only when the beat count is 0 or 24.

Synthesis
---------

Run synth-8 gives 225,255 cells (49,653 um2, 19,842 of them buffers) in 17.0 min and 1.7 GB, beside fn-40; synth-7 gave 224,282.
On this netlist run syn-8 (``signoff run --only size,structure,equiv,rtl,gatesim -j 3``) passes size, and gatesim passes its 12 runs on the synthesized netlist; gatesim's item on the final netlist, equiv, rtl and structure have no final database to read and fail for that.

Placement
---------

Global placement took 32.3 min (A) and 32.7 min (B) at four threads, side by side, and stitching 2.5 and 2.7 min.
The early sign-off on revision A's stitched database (run early-8, ``signoff run --early -j 6``) passes lock, placement (taps, all 227,183 cells on a row), exceptions, constrained and sdc, and the floorplan check (``make check-floorplan``) passes with 16 chains of 2,791 to 2,792 flops, 706 pins and 13 macros.

================================ ============= =============
figure (placement, ideal clocks) place-8 (A)   place-8b (B)
================================ ============= =============
setup at SS, worst               -95.9 ps      -17.5 ps
setup at SS, total               -979.5 ps     -117.1 ps
cells, SLVT share                233,535,      232,738,
                                 12.6%         12.4%
standard-cell area               54,578 um2    54,454 um2
port buffers                     703           703
stage time, peak memory          67.3 min,     51.9 min,
                                 3.3 GB        3.2 GB
================================ ============= =============

The maps' SRAM reads and revision B's truncation counter, the worst paths of place-7 (-88.1 ps) and place-7b (-198.0 ps), are no longer among the worst.
On both revisions the worst paths now run from the report's reset tap (``g_reset_tap[11]``) to the report's status counters, through about 900 ps of buffered wire on revision A:

.. code-block:: text

   g_reset_tap[11].u_reset_tap.u_flop/QN (SDFHx4_ASAP7_75t_SL)            38.6
   _303773_/Y (AO21x2_ASAP7_75t_SL)                                         68.9
   wire4379/Y ... wire2711/Y, rebuffer6266/Y (19 BUFx6f and BUFx12f)     1006.3
   _343645_/Y (OA211x2_ASAP7_75t_SL)                                      1042.0
   u_p1_report.crc_fails[13]$_SDFFE_PP0P_/D                          slack -95.9

The report's queue lies by its east ports (``filled[0]`` at x 426.0, y 93.2 um on revision A) and its counters by the status crossing under the north edge (``crc_fails[13]`` at x 155.7, y 278.6 um), and the one tap register between them (x 212.2, y 100.2 um) reaches both.
The taps are copies of one register, so a tap of their own for the counters would change no cycle and remove this wire; that is an RTL change, not made in this pass.

Clock tree
----------

=============================== ============= =============
figure (clock tree and repair)  cts-8 (A)     cts-8b (B)
=============================== ============= =============
setup at SS, worst              -79.7 ps      -28.7 ps
setup at SS, total              -4,192.7 ps   -438.7 ps
setup at FF, worst              -34.2 ps      0.5 ps
hold at SS, FF                  15.7, 11.4 ps 17.9, 14.6 ps
hold buffers                    8,484         7,306
standard-cell area              56,737 um2    56,332 um2
tree session                    65.7 min,     54.1 min,
                                7.8 GB        7.6 GB
repair session                  39.1 min,     36.1 min,
                                5.9 GB        5.9 GB
=============================== ============= =============

``runs/cts-8-density.png`` draws revision A's database after the tree repair (cts-8) with its placement density, made by ``scripts/layout_image.tcl``.

Revision B's worst path is still the report's reset tap into ``truncs[23]``; every other path of revision B meets setup at SS.
Revision A's worst is the input ``in_desc_valid``, now into the descriptor queue's ``shifted_valid``: the port's 400 ps input delay is counted from the clock's 428.8 ps latency at SS and the register is clocked at 375.8 ps, and between them the port buffer, the accept gate and about 430 ps of buffered wire carry the bit to the queue (fin-7's path into ``ready`` took the same wire).
The late accept select of c6b920c removed the adders from that path but not the wire, which a register at the port would remove at the cost of a cycle of the handshake.

Global route
------------

Revision A's global route (run grt-8) reaches no overflow after 11 extra passes (86.1 min, 10.0 GB) and finds no antenna violation. On its global-route parasitics setup is -64.9 ps at SS (TNS -1,540.2 ps), now the input ``rpt_ready`` into the enable of the report queue's entry gate ``g_entry[0]``, and hold is -25.4 ps at FF inside part-1 bank 4 (``accumulator_valid[12]`` into ``g_accumulator[9].stored[6]``), before the route-repair stage; the input ``in_desc_valid`` of cts-8 no longer heads the list.

Revision B's global route (run grt-8b) reaches no overflow after 12 extra passes (94.8 min, 9.6 GB) and finds no antenna violation.
On its global-route parasitics setup is -25.1 ps at SS (TNS -539.2 ps), the part-2 compactor's ``half_lanes[2]`` into ``dense_data[0]``, whose capture clock arrives 99.4 ps before the launch clock (444.2 ps against 344.8 ps at SS), and hold is -17.3 ps in ``scan_clk`` (``pending_select[15]`` into ``half_lanes[15]``), before the route-repair stage.

Route repair
------------

Revision B's route repair (run rr-8b, 38.7 min, 6.7 GB) leaves no overflow, setup at -0.2 ps at SS on global-route parasitics (one endpoint, the address pin ``addr_in[2]`` of slot-buffer bank 0), and hold at 14.3 ps at FF and 17.6 ps in ``scan_clk`` at SS, with 578 hold buffers (1,183 endpoints under the 15 ps margin before) and 56,500 um2 of standard cells.
Revision A's route repair was running when this record was written and has no figures here.

Trial: the report's counters on a reset tap of their own
--------------------------------------------------------

Branch ``pass-8r`` (commit 095b688) gives the report's step registers and counters a reset tap of their own, the seventeenth, which the placer is free to put beside them.
The taps are copies of one register, so no cycle changes. The change, whole:

.. code-block:: text

   rtl/ucidmx.sv:    localparam int TAPS = 17;  ...  localparam int TAP_COUNTERS = 16;
                     p1_report u_p1_report (... .counter_reset (unit_reset[TAP_COUNTERS]), ...)
   rtl/p1_report.sv: input logic counter_reset;
                     the step registers and each g_count byte reset on counter_reset, not reset

Run fn-8r (``--only lock,design,bench,coverage,mutants -j 4`` on the branch) passes all five, bench 17 of 17, with the same three surviving mutants as fn-40.
Synthesis gives 224,748 cells (13.2 min).
Revision A's placement of the branch (run place-8r, 64.5 min, 3.3 GB) meets setup at SS with ideal clocks, where place-8 missed by 95.9 ps:

============================ ============= =============
figure (revision A, placed)  place-8       place-8r
============================ ============= =============
setup at SS, worst           -95.9 ps      4.9 ps
setup at SS, total           -979.5 ps     0.0 ps
standard-cell area           54,578 um2    54,505 um2
cells, SLVT share            233,535,      232,920,
                             12.6%         12.8%
============================ ============= =============

Its worst paths are part-1 bank registers and the slot-buffer bank 0's address pins, 4.9 to 20 ps over.
The branch is not merged: the layout of the current RTL, pass-8, was past its clock tree when this result came, and the branch's own layout has only its placement and the start of its clock tree.
The input ``in_desc_valid`` of revision A, which the clock tree's port latency makes the worst path of cts-8, is not changed by it.
