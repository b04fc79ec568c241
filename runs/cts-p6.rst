cts-p6
======

Revision A's clock tree was built again on pass-4's placed database (``3_3_place.odb`` of place-p4, the input of cts-p5b) by the clock-tree stage of branch ``clk8`` at commit d15eb54.
The stage takes up review findings CK-7, CK-8, CK-9, CK-12 to CK-15 of the reworked tree.
Lockup latches are clocked from the nearest leaf of the launching register's tree, registers far from their driver get lines as far leaf buffers do, the ring's tree is balanced last at FF, SRAM lines shorter than 40 um get a repeater beside the pin, the per-corner report matches each arrival to its own clock, and the stage times TT as a third corner for its reports.
The whole stage was started once (run cts-p6, ``openroad -threads 4``, from 02:05 UTC on 27 December), without a trial of the tree alone.
It wrote the tree (``4_1_tree.odb``) and its reports after 53 minutes and was stopped by its process id after 84.0 minutes (peak 9.0 GB), in the setup repair, because it could not finish in the time left; there is no repaired database, so every figure here is of the tree before repair.
All figures are placement estimates with the clock wires as M5, as the flow times the tree, not sign-off figures.

Results
-------

The stage's report on the tree, after its last step and before repair, one corner at a time over the 43,998 edge-triggered clock pins of ``clk`` (13 of them SRAMs):

.. code-block:: text

   clk slow: 43998 registers, late arrival 403.4, p1 412.2, median 444.6, p99 476.3, max 487.7 ps, skew 84.3 ps; early from 355.4 ps; 0 without arrival
   clk typical: 43998 registers, late arrival 315.7, p1 324.8, median 349.5, p99 375.9, max 385.4 ps, skew 69.6 ps; early from 278.6 ps; 0 without arrival
   clk fast: 43998 registers, late arrival 268.2, p1 276.7, median 297.3, p99 321.9, max 330.1 ps, skew 61.9 ps; early from 236.8 ps; 0 without arrival
   clock-pin slew at typical: 47515 sinks, 0 over 60 ps, worst ten:
     48.5 ps u_p1_recover.g_bank[7].u_bank.u_snapshot_gate.u_icg_clone_2/CLK
   lockup latches: 104, clock-pin slew at TT 11.7 to 18.5 ps, median 14.8 ps, 0 over 60 ps
   scan_clk at FF: ring median 296.9 ps, core median 297.2 ps and mean 297.3 ps, ring less core median -0.2 ps

Against cts-p5b:

=================================================== ================================== ==================================
figure                                              cts-p5b                            cts-p6
=================================================== ================================== ==================================
core registers, SS late: min, median, p99, max      392.1, 444.0, 475.8, 487.3 ps      403.4, 444.6, 476.3, 487.7 ps
core registers, SS: skew                            95.1 ps                            84.3 ps
core registers, TT late: min, median, p99, max      310.5, 349.3, 375.6, 385.3 ps      315.7, 349.5, 375.9, 385.4 ps
core registers, TT: skew                            74.7 ps                            69.6 ps
core registers, FF late: min, median, p99, max      266.2, 297.4, 321.9, 330.1 ps      268.2, 297.3, 321.9, 330.1 ps
core registers, FF: skew                            63.9 ps                            61.9 ps
port registers of ``clk``, mid at SS                391.2 to 435.2 ps (44.0 ps)        392.3 to 435.7 ps (43.4 ps)
SRAM clock pins, SS late                            407.6 to 432.6 ps (aim 414.5)      411.1 to 433.2 ps (aim 414.9)
SRAM clock-pin slews at TT                          18.4 to 63.7 ps                    18.4 to 19.6 ps
worst clock-pin slew at TT, sinks over 60 ps        96.0 ps (a lockup latch), 7         48.5 ps (a clock gate), none
lockup latches' clock-pin slews at TT               11.3 to 96.0 ps, 5 over 60 ps      11.7 to 18.5 ps
registers and latches over 40 um from their driver  8 registers, 7 latches             none
ring less core, median ``scan_clk`` at FF           -45.9 ps                           -0.2 ps
delay buffers at gates, ring, port registers, sinks 78, 10, 14, 4                      97, 13, 14, 4
setup before repair (worst over all corners)        -1,246.4 ps                        -1,246.4 ps
hold before repair (worst over all corners)         -58.4 ps                           -127.2 ps
hold buffers in the database                        7,507                              stopped before the hold repair
setup after repair, SS: WNS, TNS                    -64.2 ps, -1,280.1 ps              stopped in the setup repair
hold after repair, FF                               7.7 ps                             stopped before the hold repair
stage time, peak memory                             76.5 min, 6.9 GB                   stopped after 84.0 min, 9.0 GB
tree and its reports written after                  about 33 min                       53 min
=================================================== ================================== ==================================

Both columns are of the tree before repair, except the rows after repair.
The cts-p5b column was read from its tree database (``4_1_tree.odb``) by this branch's stage reports in a session of their own (``openroad -threads 4``, 9.8 minutes, 6.1 GB), with the same corners, estimates and constraints as the stage; its delay-buffer counts, setup and hold figures, time and memory are from its stage log and record (``cts-p5.rst``).
Its own stage report had taken the later of ``clk`` and ``scan_clk`` at each register and timed no TT corner, and gave 392.2 ps for the SS minimum and 406.5 ps for the earliest SRAM after repair.
The registers and latches over 40 um on cts-p5b were counted on its tree database by a read of the database alone, the same measure as the stage's own count (cell origin to the driver's origin).

Causes and fixes
----------------

Lockup latches.
Up to cts-p5b the scan regrouping clocked each latch from the leaf net of the register that launched into it after the regrouping, wherever that leaf stood.
On cts-p5b's tree 7 of the 104 latches hung more than 40 um from their driver.
Four are launched by ring registers, three of them standing at core registers near y 214 um, 86 to 110 um below the ring's leaves at the north edge, one hangs on a branch net of the core 87 um away, and two on clock-gate clones 77 and 82 um away.
Each latch is now clocked from the leaf buffer of the launching register's tree nearest to it, and a latch whose nearest leaf is more than 40 um away is first moved beside its launching register.
On cts-p6 one latch was moved, the farthest latch stands 18.3 um from its leaf buffer, and the latches' clock-pin slews at TT are 11.7 to 18.5 ps.

Far registers.
The stage now applies the far-leaf reach of 40 um to registers too.
The core's tree had the same 104 far leaf buffers as cts-p5b (48 lines) and 4 registers on branch nets more than 40 um from their driver, which got 3 lines aimed at the free registers' median (``u_p1_report.truncs[4]`` by a 188.4 um line with 4 repeaters from ``clknet_2_0_0_core_clk_regs``).
The 51 lines arrived -11.5 to +6.0 ps from their estimates, and after 4 delay buffers the far sinks lay -11.0 to +44.8 ps from their aims, as on cts-p5b.
The ring's tree had no register more than 40 um from its driver at this step, and the ring's leaf buffers are left out of the rule.
After the latches were clocked, the stage found no register, latch or gate more than 40 um from its driver.

SRAM lines.
Every SRAM line now has a repeater beside the pin (13.4 to 199.1 um from the source net's driver, one to four repeaters), and the lines start on nets without clock gates.
The 13 lines arrived -2.1 to +17.6 ps from their estimates, and the SRAM clock pins have 18.4 to 19.6 ps of slew at TT.
At the end of the tree the pins lie 11.4 to 33.5 ps before the registers' mean of 444.6 ps at SS, against the clock-arrival check's bar of 50 ps.

Ring tree.
The ring is now balanced last, on its median ``scan_clk`` arrival at FF against the mean of all core registers at FF.
Thirteen ``BUFx4`` took the ring's median from 109.6 to 295.8 ps against a mean of 296.8 ps, and at the end of the tree the medians differ by 0.2 ps, against 45.9 ps on cts-p5b's tree, where the ring lay early.
At SS the ring now lies after the core (``cfg_clk`` median 496.1 ps against the core's 444.6 ps), which costs nothing in functional mode, where ``cfg_clk`` is asynchronous to ``clk``.

Clock-pin slew.
At TT no clock sink of the 47,515 (registers, latches, gates and SRAMs) has more than 48.5 ps of slew, the worst being accumulator snapshot gates of part-1 recovery.
On cts-p5b's tree seven sinks were over the 60 ps of sign-off: five lockup latches (61.1 to 96.0 ps), path memory 0 (63.7 ps) and ``u_p1_report.truncs[4]`` (62.8 ps).
The stage's older report over every input pin of a clock net, which takes the worst over all corners, finds 94.0 ps at the input of the tree buffer ``clkbuf_6_1_0_core_clk_regs``, which is not a sink and which the sign-off's clocks check does not judge by that figure; it was not looked into.

Other results.
The gated branches needed 97 delay buffers in four rounds against 78 on cts-p5b, and the latest branch lies 55.1 ps after the free registers.
The port registers took 14 delay buffers in three rounds, as on cts-p5b.
The scan regrouping gave the same 10,956 hops between clock nets.

Repair.
The setup repair followed cts-p5b's closely: after 840 of its iterations, when the stage was stopped, the worst slack was -65.1 ps (cts-p5b -64.2 ps at the same point) with the same worst endpoint, ``u_p1_report.truncs[31]``.
The electrical repair before it inserted 1,869 buffers in 626 nets, as on cts-p5b.
Before repair, hold was worse than on cts-p5b (-127.2 against -58.4 ps, the worst over the three corners).
A session of its own on the tree database (``report_checks -path_delay min``, SS only read in full) puts the worst hold paths at SS on scan hops into ring registers, ``u_ring_node.ring_out_data[39]/SI`` at -117.1 ps and ``u_ring_node.spare_data[29]/SI`` at -113.9 ps.
Balanced at FF with 13 LVT ``BUFx4``, whose delay grows more from FF to SS than that of the SLVT tree, the ring lies about 50 ps after the core at SS, and the hops from the core into the ring lose that much hold there.
Hold repair at SS would pay for it in buffers; balancing with SLVT buffers, or to the middle of the FF and SS differences, was not tried.

Stage time.
The tree part took 53 minutes against about 33 on cts-p5b, and its repair had reached setup iteration 840 after about 26 minutes, where cts-p5b finished its whole repair, about 1,500 setup and 9,080 hold iterations, in about 43.
The log has no times per step, so the cause was not measured; the likely one is the TT corner, which the timer updates with SS and FF after every parasitics estimate, although only the reports need it.
Before the next run the TT reports should move to a session of their own on the stage's databases, or the stage should time TT only where it reports.

What was not run
----------------

The stage's repair did not finish, so no setup or hold figure after repair, no hold-buffer count and no final ``4_cts.odb`` exist for cts-p6, and the stage's reports after repair were not printed.
No trial of the tree alone was run, and nothing after the stage: no global route and no sign-off check, whose clocks check needs a routed database.
Findings CK-11 (lines from the trunk and root nets, one of 434.9 um with 10 repeaters on cts-p6) and the channel part of CK-9 stay open.
The SLVT share, the own checks' self-test and the clock-arrival check were not run on cts-p6.
The database is kept outside the repository, with the tree before repair (``4_1_tree.odb``) beside it.
