cts-p5
======

Revision A's clock tree was built again on pass-4's placed database (``3_3_place.odb`` of place-p4) by the clock-tree stage of branch ``clk6``.
The stage now uses SLVT tree buffers, clusters the clock gates as tightly as the registers, holds both clock muxes at the north pins, gives far leaf buffers lines of their own, puts the last repeater of an SRAM's line beside its pin, and delays the leaves of early port registers.
The whole stage ran once (run cts-p5, ``openroad -threads 4``, from 19:18 UTC on 26 December), after one trial of the tree alone (cts-p5a).
All figures are placement estimates with the clock wires as M5, as the flow times the tree, not sign-off figures.
The figures of cts-p4 come from its repaired database with the same estimates, unless the row names the stage log.

Results
-------

The stage's report before repair, one corner at a time, over the 43,998 edge-triggered registers of ``clk``:

.. code-block:: text

   clk slow: 43998 registers, late arrival 349.6, p1 403.2, median 446.7, p99 479.4, max 515.2 ps, skew 165.6 ps; early from 307.5 ps; 0 without arrival
   clk fast: 43998 registers, late arrival 227.2, p1 271.3, median 298.7, p99 324.5, max 349.3 ps, skew 122.1 ps; early from 201.1 ps; 0 without arrival
   cfg_clk slow: 240 registers, late arrival 409.7, p1 409.9, median 417.2, p99 437.2, max 437.5 ps, skew 27.8 ps; early from 361.0 ps; 0 without arrival

Against cts-p4, and for the rebuild cts-p5b (section Run cts-p5b):

================================================ ============================== ================================= =================================
figure                                           cts-p4                         cts-p5                            cts-p5b
================================================ ============================== ================================= =================================
free registers' median, SS late (stage log)      494.6 ps                       433.4 ps, 434.5 ps with the lines 433.4 ps, 432.0 ps with the lines
core registers, SS late: min, p1, median         441.0, 464.8, 496.8 ps         349.6, 403.2, 446.7 ps            392.2, 411.9, 444.0 ps
core registers, SS late: p99, max, skew          557.7, 618.7, 177.7 ps         479.4, 515.2, 165.6 ps            475.9, 487.3, 95.1 ps
core registers, FF late: min, median, max        279.1, 311.8, 411.6 ps         227.2, 298.7, 349.3 ps            266.2, 297.4, 330.1 ps
core registers, FF: earliest early arrival       242.8 ps                       201.1 ps                          234.5 ps
far leaves' inputs after their lines, SS late    no lines                       325.3 to 488.6 ps (aim 398.9)     389.0 to 443.7 ps (aim 398.9)
far-leaf lines: arrival less estimate            no lines                       -71.4 to +7.3 ps, median -23.5    -11.5 to +5.6 ps, median -4.0
port registers of ``clk``, mid at SS             425.7 to 486.9 ps (61.2 ps)    392.5 to 436.5 ps (44.0 ps)       391.2 to 435.2 ps (44.0 ps)
SRAM clock pins, SS late                         464.9 to 510.2 ps              393.7 to 434.8 ps (aim 416.0)     406.5 to 433.2 ps (aim 414.5)
bank clock-pin slews, SS                         109.4 to 192.1 ps              40.7 to 63.2 ps                   24.8 ps (all four)
other SRAM clock-pin slews, SS (stage log)       not read                       23.5 to 45.9 ps                   23.4 to 69.3 ps
gate-tree leaf buffers                           793                            228                               228
delay buffers at gates, ring, port registers     1,675, 11, none                125, 10, 16                       78, 10, 14
far leaf buffers (over 40 um from their driver)  102                            104, on 48 lines                  104, on 48 lines, 4 delayed
setup before repair, hold before repair (log)    -1,254.6, -125.8 ps            -1,246.7, -82.1 ps                -1,246.4, -58.4 ps
worst clock-pin slew after repair (stage report) 198.3 ps                       102.1 ps (a lockup latch)         102.1 ps (the same latch)
SLVT share (``scripts/slvt_share.py``)           11.9% (29,624 of 248,945)      12.5% (30,891 of 246,440)         not counted
hold buffers, ``hold*`` in the database          8,329 (stage log 8,281)        7,882                             7,507
setup after repair, SS (stage)                   -148.5 ps (SDC before d9653cf) -127.5 ps, TNS -1,877.1 ps        -64.2 ps, TNS -1,280.1 ps
hold after repair, FF: ``clk``, ``scan_clk``     13.4, 13.4 ps                  11.4, 11.4 ps                     7.7, 7.7 ps
stage time, peak memory                          69.2 min, 6.1 GB               92.1 min, 7.0 GB                  76.5 min, 6.9 GB
================================================ ============================== ================================= =================================

The core rows are the per-corner report of ``flow/clock_report.tcl`` over the 43,998 edge-triggered registers of ``clk``, for cts-p4 run on its repaired database in a session of its own.
The SLVT buffers and the tighter gate tree took about 61 ps off the free registers' median (494.6 to 433.4 ps in the stage logs).
The 99th percentile fell by 78.3 ps and the maximum by 103.5 ps, against 50.1 ps at the median of all core registers, and the rest is the far leaves' lines.

Causes and fixes
----------------

Clock muxes.
The analysis of cts-p4 found both muxes on their trees' root buffers in the stage's database, against the north pins in every placed database.
In cts-p5 both were set ``FIRM`` before the first step, and the stage's checks after the gate legalization, ``repair_clock_inverters``, ``clock_tree_synthesis``, the final legalization and the repair found them unmoved.
The step that moved them on cts-p4 was not isolated, because no run was made without the hold; the pattern points at ``clock_tree_synthesis``.
The tree builder's long-wire repair now buffers the way from each mux to its tree (``Found 3 long wires. Inserted 5 buffers in 3 nets``), for the core with a ``BUFx6f`` and a ``BUFx12f``.
The entry hardly shrank: the register tree's root buffer is reached at 156.3 ps (late, SS, on the worst path's launch) against 161.3 ps on cts-p4, because the way from the pins to the tree's centre is about 213 um either way.

Gate tree.
With ``-macro_clustering_size 16 -macro_clustering_max_diameter 30`` the builder clustered the 3,173 gates and clones into 231 groups (``Macro sinks will be clustered in groups of up to 16 and with maximum cluster diameter of 30.0 um``), with 228 leaf buffers and one level less.
The gated branches then lay at most 34.5 ps before the free registers (51.2 ps on cts-p4), and 125 delay buffers in seven rounds brought them within 12 ps.

Far leaves.
After the tree, 104 of the 830 leaf buffers of the register tree stood more than 40 um from their driver, with input arrivals of 382.7 to 517.5 ps (median 424.4 ps) against a median of 398.9 ps over all leaves.
On the trial cts-p5a each far leaf got a line of its own, and 21 lines started at the trunk net between the core's mux and the tree's root, the earliest net within reach; the extra loads there made the free registers' median rise from 433.4 to 456.6 ps.
cts-p5 groups up to four leaves within 20 um on one line and lets a net feed two lines at most: 48 lines, the median unchanged within 1.1 ps, and the far leaves' inputs at 325.3 to 488.6 ps (median 381.1 ps).
The lines arrive 23.5 ps before their estimate (median; -71.4 to +7.3 ps), because the estimate was fitted to LVT ``BUFx12`` lines on pass-2.
The early far leaves are the likely source of the core's SS minimum of 349.6 ps, 97 ps below the median (not traced register by register).
The estimate has not been fitted again to SLVT lines; until it is, the far leaves come out early rather than late.

SRAM lines.
A bank's line now runs to the channel's mouth, with a repeater there, and through the channel to a repeater in the pocket beside the pin.
The four banks' clock-pin slews fell from 109.4 to 192.1 ps to 40.7 to 63.2 ps, and every SRAM pin lies between 393.7 and 434.8 ps against an aim of 416.0 ps (the 13 lines within -23.3 to +15.9 ps of their estimates).
The banks of the west pair hang on the pocket net of a far-leaf line, 17.7 and 20.3 um away, without repeaters.

Port registers.
The 1,943 port registers of ``clk`` lay at 364.9 to 436.5 ps (mid arrival at SS) after the SRAM lines, the earliest 51.9 ps before the registers' mean of 416.8 ps, because the SLVT tree and the far leaves' lines moved the mean while some port registers hang on early leaves.
Three rounds put 16 ``BUFx4`` in front of 14 and then 2 early clock nets and left them at 392.5 to 436.5 ps, 24.4 ps before and 19.6 ps after the mean.

SLVT share.
The tree, its lines and the trunk's repair buffers are SLVT (1,376 ``BUFx12_ASAP7_75t_SL``, 2 ``BUFx12f`` and 1 ``BUFx6f`` on the clock network, against 1,848 LVT ``BUFx12`` on cts-p4); the 151 delay buffers stay ``BUFx4`` LVT.
Counted as the project counts it, on a netlist written from each repaired database, the share rose from 11.9% to 12.5%.
Leakage was not estimated.

Clock slew.
The stage's report, which reads the nets marked as clock nets, and a walk through every pin of the clock network from the three clock ports both find the worst slew at 102.1 ps, at the clock pin of the lockup latch ``u_sch_compactor.word_data[57]$_SDFF_PN0__lockup``; it was not looked into further.

Timing after repair.
Setup was repaired to -127.5 ps at SS (TNS -1,877.1 ps), with 86 endpoints left, against -147.1 ps and 917 endpoints in cts-p4's own stage, which still had the SDC before d9653cf (its second repair with that SDC reached -18.1 ps).
The worst path ends at ``u_p1_report.truncs[31]``, whose leaf (``clkbuf_leaf_419``) is a far leaf whose line starts at the tree's root net, 165 um away with three repeaters.
The capture clock reaches the register at 308.0 ps (early, SS) through the line, against 429.9 ps (late) at the launching register ``u_p1_report.step``, whose leaf carries a port-register delay buffer; the 122.3 ps of skew go against the path.
That line was chosen with an estimate 43.7 ps before the aim (355.2 against 398.9 ps) and arrived earlier still, because the estimate is the LVT fit.
Hold was repaired to 11.4 ps at FF on ``clk`` and ``scan_clk`` (``Unable to repair all hold checks within margin``), leaving 7,882 hold buffers in the database against 8,281 in cts-p4's stage (8,329 after its second repair).
The stage's own summary line reads ``Inserted 118 hold buffers``, which does not match the database's count; the difference was not looked into.
The stage took 92.1 minutes against 69.2; its log has no times per step, so where the difference went was not measured.

Running the stage.
The trial cts-p5a built its SRAM lines twice and then stopped in the port-register step with a division by zero.
OpenROAD reads a script given on its command line command by command, so the edits made to ``flow/cts.tcl`` while the trial ran shifted the text under it, and it read part of the file again; the error's line number (775) matched no line of the file it had started with.
The division came from the port-register step reading arrivals through the timer's path iterator, which does not bring the timing up to date after buffers are inserted; ``corner_arrival`` now queries the pin's arrival property first.

Clock-arrival check
-------------------

``scripts/clock_arrival.tcl`` now estimates the clock wires as M5 on a placed database.
Run outside make on cts-p5's repaired database at SS (one corner loaded, functional constraints), it passes:

.. code-block:: text

   clk SS: 43998 registers, insertion 416.3 ps (328.6 to 482.3), skew 153.7 ps
   clk SS: 1943 port registers, insertion 420.3 ps, at most 24.8 ps from the mean of all registers
   pass u_polar_dec.path_memory\[2\].u_memory.u_macro/clk at 371.6 ps, -44.7 ps from the registers' mean (bar 50 ps)
   cfg_clk SS: 240 registers, insertion 395.3 ps (385.3 to 410.8), skew 25.6 ps
   clock arrival SS: passed

The 13 SRAM pins lie 9.8 to 44.7 ps before the registers' mean; the channel memory and path memories 0 and 2 come within 8 ps of the bar.
The self-test's bad input for this check (the channel memory's clock pin moved onto the ``clk`` port's net, made from cts-p5's database by the self-test's own edit) still fails as it must: ``FAIL u_p1_recover.u_copy.u_channel_memory.u_macro/clk at 329.2 ps, -137.1 ps from the registers' mean (bar 50 ps)``.
The offset has the three digits that the self-test's pattern asks for by only 37 ps: the port's net now runs from the mux at the north edge to that memory, whose pin the fault reaches at 329.2 ps, and a faster tree would shrink it further.

Run cts-p5b
-----------

The stage was run again (run cts-p5b, ``openroad -threads 4``, from 21:18 UTC on 26 December) on the same placed database, with the changes below to ``flow/cts.tcl`` and without a trial of the tree alone.
The line estimate was fitted to cts-p5's own lines, far-leaf groups whose lines still came out early get a delay buffer, and the tree is written to ``4_1_tree.odb`` before repair in every run.
The tree as built (before any line) was the same as cts-p5's: 433.4 ps free-register median and the same 104 far leaves.

.. code-block:: text

   clk slow: 43998 registers, late arrival 392.2, p1 411.9, median 444.0, p99 475.9, max 487.3 ps, skew 95.1 ps; early from 345.0 ps; 0 without arrival
   clk fast: 43998 registers, late arrival 266.2, p1 276.5, median 297.4, p99 321.9, max 330.1 ps, skew 63.9 ps; early from 234.5 ps; 0 without arrival
   cfg_clk slow: 240 registers, late arrival 409.7, p1 409.9, median 417.2, p99 437.2, max 437.5 ps, skew 27.8 ps; early from 361.0 ps; 0 without arrival

The 43,998 clock pins of these reports include the 13 SRAMs, which the timer counts among the edge-triggered registers of ``clk``.
The figures were the same before and after repair, and a session of its own on the repaired database gave them again.

Line estimate.
The estimate is now one least-squares plane over all 61 lines of cts-p5, with or without repeaters: 38.4 ps, 19.5 ps a repeater and 0.235 ps a micrometre on top of the source net's arrival when the line was chosen.
The arrivals at the SRAM pins were taken from cts-p5's stage log, measured just after their lines, and those at the far leaves from its repaired database, because the log gives only their range.
The fit meets every line within -10.5 to +21.5 ps (6.5 ps rms), without a trend in the number of repeaters (mean residual -2.2 to +1.2 ps for 0 to 3 repeaters, +4.4 ps for the four lines with 5 to 8).
Against it, the LVT fit had put the same lines a median 20.9 ps and up to 75.7 ps too late, the worst being the 331 um line from the trunk.
With the new estimate, cts-p5b's 48 far-leaf lines arrived -11.5 to +5.6 ps from their estimates (median -4.0 ps) and its 13 SRAM lines -2.0 to +17.6 ps (median +6.3 ps).

Early registers of cts-p5.
Of the 43,998 clock pins of cts-p5, 597 lay more than 40 ps before the median (under 406.7 ps, SS late, read from its repaired database).
Five are SRAMs, which are aimed 30 ps before the registers' mean.
Of the 592 registers, 586 hang on 49 far leaves behind 24 lines, and the six others on three ordinary tree nets.
The earliest came from the lines that started nearest the root:

============================= ============================== ========= ================================ =================
lines (leaves)                source net                     repeaters registers (leaves) under the bar SS late arrival
============================= ============================== ========= ================================ =================
``clkbuf_leaf_419``, ``_397`` ``clknet_0_core_clk_regs``     3         78 (6)                           349.6 to 355.1 ps
``clkbuf_leaf_769``           trunk net ``net6056``          8         4 (1)                            350.5 ps
``clkbuf_leaf_373``, ``_353`` trunk net ``net6055``          6         128 (8)                          358.5 to 373.9 ps
``clkbuf_leaf_408``, ``_410`` ``clknet_1_0_0_core_clk``      3         32 (2)                           359.2 to 363.2 ps
``clkbuf_leaf_389``           ``clknet_0_core_clk``          5         19 (2)                           374.2 to 379.2 ps
``clkbuf_leaf_412``, ``_415`` ``clknet_1_0_0_core_clk_regs`` 3         80 (5)                           378.5 to 389.3 ps
============================= ============================== ========= ================================ =================

The rest were lines with one to three repeaters from level-1 to level-4 nets, at 389.6 to 406.7 ps.
In the north pocket at x 206 to 231 um every leaf (``clkbuf_leaf_394`` to ``_397``, ``_418``, ``_419``) was on one of the two root-net lines, so the registers there (352 ps) were as early as their neighbours but 90 ps before the rest of the block.
In the pocket at x 81 to 106 um the leaves on two lines from ``clknet_2_1_0_core_clk`` lay at 404 to 407 ps, just under the bar.
Elsewhere the early leaves stood among registers at 438.8 to 466.4 ps (median of the registers within 40 um).
Every one of these lines was chosen with the LVT estimate, which put a three-repeater line 28 to 42 ps and the trunk lines 29 to 76 ps after its actual arrival.

Early far leaves.
After the lines the stage now measures each far-leaf group and puts a ``BUFx4`` in front of the group's leaves while its earliest leaf lies more than 12 ps before the aim (the median input of all leaf buffers, 398.9 ps).
On cts-p5b four groups were more than 12 ps early after the lines (the earliest by 18.7 ps), one round of four buffers left none more than 9.9 ps early, and the far leaves' inputs went from 380.3 to 443.7 ps to 389.0 to 443.7 ps.
The lines still start from the root and trunk nets where those give the best estimate (one from ``net6056`` with 10 repeaters over 436 um, longer than any line the fit was made on), since the new estimate aims them well enough and the check catches those that land early.
A line that lands late is not corrected, and the latest far leaf is 44.8 ps after the aim.
Of cts-p5b's clock pins only six registers lie more than 40 ps before the median (under 404.0 ps), the same six on the three tree nets as in cts-p5, and no far leaf's register.

Worst setup paths.
Setup was repaired to -64.2 ps at SS (TNS -1,280.1 ps in the stage, 297 endpoints before the hold repair), against -127.5 ps and -1,877.1 ps on cts-p5.
A session of its own on the repaired database reports the same WNS but TNS -1,470.3 ps; the difference was not traced.
The worst path is still ``u_p1_report.step`` to ``u_p1_report.truncs[31]``, and ``truncs[31]``'s leaf now hangs on a five-repeater line from ``clknet_1_1_0_core_clk``.
The 20 worst paths of ``clk`` in a session of its own on the repaired database (``report_checks -group_path_count 20 -format full_clock``) give:

==================================================================== ================= ============= ================= =======
path                                                                 slack             launch (late) capture (early)   CRPR
==================================================================== ================= ============= ================= =======
``u_p1_report.step`` to ``truncs[31]``, ``[30]``, ``[29]``, ``[27]`` -64.2 to -23.8 ps 429.1 ps      380.1 to 383.1 ps 14.0 ps
``u_ingress.descriptors.received[4]`` to ``plan_shares[31]``         -52.3 ps          437.5 ps      384.9 ps          22.8 ps
``u_p1_report.step`` to ``allocs[31]``                               -37.2 ps          429.1 ps      377.7 ps          22.8 ps
``g_reset_tap[0]`` to six gates of ``allocation_entry[0]``           -36.7 to -23.2 ps 422.0 ps      330.3 to 346.9 ps 14.0 ps
``u_ingress.classed[41]`` to ``dense_stored[19..22]``                -25.3 to -18.5 ps 449.9 ps      382.5 to 384.3 ps 14.0 ps
``u_cand_select.g_record[6].cand[1]`` to slot-buffer bank 0          -18.5 ps          456.8 ps      382.6 ps          14.0 ps
==================================================================== ================= ============= ================= =======

Launch less capture is 46 to 53 ps on the register-to-register paths and 66 to 92 ps on the others.
Measured at the same side, the late arrivals of launch and capture are within 3.3 ps of each other on the first three rows (429.2 against 430.2 ps on the worst path, 437.6 against 440.9 ps) and 12.2 ps apart on ``classed[41]`` to ``dense_stored[22]``.
Most of the difference is thus the 5% late and early derates of the flow's SDC on the part of the clock path that launch and capture do not share, which branches at the trunk for the worst path (14.0 ps credited back).
So the tree no longer sets skew against these paths, but the derate still costs them about 35 ps.
The worst path's data takes 974.8 ps (three buffers, then a chain of 17 ``OR`` gates), so even at equal clocks and without derates it would miss by about 29 ps.
The enable paths into the ``allocation_entry[0]`` gates carry the gates' earlier clock (a gate is clocked one stage before its registers), and the path into bank 0 has 24.1 ps between the gated launch register (456.8 ps) and the bank (432.7 ps), whose line aims it 30 ps before the registers' mean.

Hold buffers.
The repaired database holds 7,507 ``hold*`` cells, while the stage's summary reads ``Inserted 142 hold buffers``.
The buffer column of the hold repair's progress table starts again from zero three times (at iterations 4780, 5150 and 8940, after 3,803, 317 and 3,243 buffers), and the summary gives only the count since the last restart.
The four counts add up to 7,505; on cts-p5 the same reading gives 5,434, 2,323 and 118, that is 7,875 against 7,882 in the database.
Why the repair starts its count again, and where the last two and seven cells come from, was not looked into.

Other results.
The gated branches needed 78 delay buffers against 125, and the latest branch lies 55.4 ps after the free registers (52.7 ps on cts-p5).
Hold after repair reached only 7.7 ps at FF on ``clk`` and ``scan_clk`` (``Unable to repair all hold checks within margin``), against the margin of 15 ps and 11.4 ps on cts-p5.
The bank lines now run from ``clknet_2_1_0_core_clk_regs`` and from the line of ``clkbuf_leaf_769`` with three and four repeaters, and the four banks' clock pins have 24.8 ps of slew.
Path memory 0 is clocked by a single buffer 36.3 um from its pin, and its slew rose to 69.3 ps at SS (68.6 ps in the repaired database), above the 60 ps that sign-off allows at typical, because a line under 40 um gets no repeater beside the pin.
Map 1's SRAM, 30.5 um from its buffer, has 61.0 ps.
The stage took 76.5 minutes (elapsed, ``/usr/bin/time -v``) with a peak of 6.9 GB, of which the tree and lines up to the SDC's second reading took about 33 minutes.
The database is kept outside the repository, with the tree before repair (``4_1_tree.odb``) beside it.

Clock-arrival check on cts-p5b
------------------------------

``scripts/clock_arrival.tcl`` ran on cts-p5b's database at SS, TT and FF, one corner a session (placement estimates, clock wires on M5), and passed at each:

.. code-block:: text

   clk SS: 43998 registers, insertion 414.7 ps (368.6 to 454.5), skew 85.9 ps
   clk SS: 1943 port registers, insertion 418.6 ps, at most 24.4 ps from the mean of all registers
   clk TT: 1943 port registers, insertion 329.8 ps, at most 19.3 ps from the mean of all registers
   clk FF: 1943 port registers, insertion 281.6 ps, at most 18.4 ps from the mean of all registers
   clock arrival SS: passed

At SS the 13 SRAM clock pins lie 7.2 to 31.2 ps before the registers' mean, against the bar of 50 ps.

What was not run
----------------

Nothing after the stage was run on the databases of cts-p5 and cts-p5b: no second repair, no global route, and so no figure on global-route parasitics and no sign-off check (the clocks check needs a routed database).
The step that moved the clock muxes on cts-p4 was not isolated, since both runs here held them from the start.
On cts-p5b neither the SLVT share nor the own checks' self-test was run, and the tree was not tried alone before the whole stage.
The path memory's 69.3 ps clock slew, the hold margin missed by 7.3 ps and the worst path's logic depth stay open.
Of the analysis's other proposals, splitting overloaded level-6 nets, a non-default rule for the root nets after repair and a single tree for gates and registers were not tried.
The own checks' self-test was not run as a whole on cts-p5; only its clock-arrival case was repeated on its own (section Clock-arrival check).
No layout picture of the tree was made.
The databases are outside the repository.
