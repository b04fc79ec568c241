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

Against cts-p4:

=================================================== ============================== ==============================
figure                                              cts-p4                         cts-p5
=================================================== ============================== ==============================
free registers' median, SS late (stage log)         494.6 ps                       433.4 ps, 434.5 ps with the lines
core registers, SS late: min, p1, median            441.0, 464.8, 496.8 ps         349.6, 403.2, 446.7 ps
core registers, SS late: p99, max, skew             557.7, 618.7, 177.7 ps         479.4, 515.2, 165.6 ps
core registers, FF late: min, median, max           279.1, 311.8, 411.6 ps         227.2, 298.7, 349.3 ps
core registers, FF: earliest early arrival          242.8 ps                       201.1 ps
port registers of ``clk``, mid at SS                425.7 to 486.9 ps (61.2 ps)    392.5 to 436.5 ps (44.0 ps)
SRAM clock pins, SS late                            464.9 to 510.2 ps              393.7 to 434.8 ps (aim 416.0)
bank clock-pin slews, SS                            109.4 to 192.1 ps              40.7 to 63.2 ps
gate-tree leaf buffers                              793                            228
delay buffers at gates, ring, port registers        1,675, 11, none                125, 10, 16
far leaf buffers (over 40 um from their driver)     102                            104, on 48 lines
setup before repair, hold before repair (log)       -1,254.6, -125.8 ps            -1,246.7, -82.1 ps
worst clock-pin slew after repair (stage report)    198.3 ps                       102.1 ps (a lockup latch)
SLVT share (``scripts/slvt_share.py``)              11.9% (29,624 of 248,945)      12.5% (30,891 of 246,440)
hold buffers, ``hold*`` in the database             8,329 (stage log 8,281)        7,882
setup after repair, SS (stage)                      -148.5 ps (SDC before d9653cf) -127.5 ps, TNS -1,877.1 ps
hold after repair, FF: ``clk``, ``scan_clk``        13.4, 13.4 ps                  11.4, 11.4 ps
stage time, peak memory                             69.2 min, 6.1 GB               92.1 min, 7.0 GB
=================================================== ============================== ==============================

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
Run by hand on cts-p5's repaired database at SS (one corner loaded, functional constraints), it passes:

.. code-block:: text

   clk SS: 43998 registers, insertion 416.3 ps (328.6 to 482.3), skew 153.7 ps
   clk SS: 1943 port registers, insertion 420.3 ps, at most 24.8 ps from the mean of all registers
   pass u_polar_dec.path_memory\[2\].u_memory.u_macro/clk at 371.6 ps, -44.7 ps from the registers' mean (bar 50 ps)
   cfg_clk SS: 240 registers, insertion 395.3 ps (385.3 to 410.8), skew 25.6 ps
   clock arrival SS: passed

The 13 SRAM pins lie 9.8 to 44.7 ps before the registers' mean; the channel memory and path memories 0 and 2 come within 8 ps of the bar.
The self-test's bad input for this check (the channel memory's clock pin moved onto the ``clk`` port's net, made from cts-p5's database by the self-test's own edit) still fails as it must: ``FAIL u_p1_recover.u_copy.u_channel_memory.u_macro/clk at 329.2 ps, -137.1 ps from the registers' mean (bar 50 ps)``.
The offset has the three digits that the self-test's pattern asks for by only 37 ps: the port's net now runs from the mux at the north edge to that memory, whose pin the fault reaches at 329.2 ps, and a faster tree would shrink it further.

What was not run
----------------

Nothing after the stage was run on cts-p5's database: no second repair, no global route, and so no figure on global-route parasitics and no sign-off check (the clocks check needs a routed database).
The step that moved the clock muxes on cts-p4 was not isolated, since both runs here held them from the start.
The line estimate was not fitted again to SLVT lines, and no trial with the fitted estimate was made, so the early far leaves and the -127.5 ps path above stay open.
Of the analysis's other proposals, splitting overloaded level-6 nets, a non-default rule for the root nets after repair and a single tree for gates and registers were not tried.
The own checks' self-test was not run as a whole; only its clock-arrival case was repeated by hand (section Clock-arrival check).
No layout picture of the tree was made.
The database is ``/var/cache/ucidmx/clk6/p5/4_cts.odb``, outside the repository, and the table of runs was not updated.
