Pass-9: the report's counters on a reset tap of their own
==========================================================

Pass-9 lays out the RTL of commit ab67c84, which is pass-8's RTL (c6b920c) with one change for timing: the report's step registers and counters take a reset tap of their own.
Pass-8's databases were not on this machine, so pass-9 starts again from synthesis, on both revisions side by side at four threads each.

The RTL change
--------------

On place-8 the worst paths of both revisions ran from the report's one reset tap (``g_reset_tap[11]``) to the report's status counters, through about 900 ps of buffered wire on revision A (-95.9 ps at SS, ``runs/pass-8.rst``).
The taps are copies of one register, so a seventeenth tap (``TAP_COUNTERS``) that resets only the report's step registers and counters changes no cycle, and the placer is free to put it beside them.
The same change on an earlier branch (place-8r) took revision A's placement to +4.9 ps at SS.

Run fn-9 (``signoff run --only lock,design,bench,coverage,mutants -j 4``) passes all five on ab67c84: bench 17 of 17 with the stream-rate and release cases, coverage, and mutants 28 of 30 and 19 of 20 in control logic, with the three survivors argued in ``tb/README.rst``.
Run synth-9 gives 224,748 cells in 9.5 min (1.6 GB).

The hold ECO's route (probe eco-gcd)
------------------------------------

The hold and slew ECO after routing (``flow/eco_hold.tcl``) had not run on any routed database.
Its route step kept every wire but those of the repaired nets and routed those nets in a new session.
To try that on a design that routes in minutes, the committed script of ab67c84 was run on the flow's example design gcd, routed by the flow scripts with LVT and SLVT cells, with a hold margin of 40 ps so that the repair inserts buffers.

- The repair step inserted 25 hold buffers. The database it wrote had 395 wired nets of 455, against 420 of 430 before, so the repair itself had removed the wires of the nets it split.
- The route step, beside the kept wires, counted all 3,149 guides, reported pins not reached on untouched nets (``dpath.a_lt_b$in0[12]`` and others) and connectivity breaks (``checkConnectivity break, net _029_``), and stopped with a segmentation fault.
- A detailed route of the unchanged routed example, in a session of its own, routed every net again from pass 0, so a route in a new session does not keep the wires it reads.
- The route step with every signal wire removed first (the script's ``all`` form) ended with no violation.

The route step now removes every signal wire and routes the whole design from its guides, which costs as long as a detailed route, and it is skipped where the repair changed no cell.
``scripts/eco_route_probe.sh`` runs the probe again on the script as it stands.
With a hold margin of 0 ps the repair step finds nothing to repair on the example, changes no cell, and the route step passes the database through.

Placement
---------

Early-9 (``signoff run --early -j 4`` on revision A's stitched database) passes lock, placement (taps, all 226,688 cells on a row), exceptions, constrained and sdc, and the floorplan check (``make check-floorplan``) passes with 16 chains of 2,791 to 2,792 flops and 44,663 scan flops.
Syn-9 (``--only size,gatesim -j 3``) passes size, and gatesim passes its 12 runs on the synthesized netlist; its item on the final netlist fails, because no final database exists yet.

================================ ============= =============
figure (placement, ideal clocks) place-9 (A)   place-9b (B)
================================ ============= =============
setup at SS, worst               +4.9 ps       -6.3 ps
setup at SS, total               0.0 ps        -20.1 ps
cells, SLVT share                232,920,      232,439,
                                 12.8%         12.7%
standard-cell area               54,505 um2    54,419 um2
port buffers                     702           702
global placement                 14.3 min      16.3 min
placement stage, peak memory     38.4 min,     33.6 min,
                                 3.4 GB        3.4 GB
================================ ============= =============

Revision A's placement is place-8r's to the picosecond, as the same netlist and flow should give: the report's reset tap no longer heads either revision.
Revision B's worst paths now end in ingress's ``class_fifo`` (-6.3 ps) and at slot-buffer bank 2's address (-1.9 ps).
Global placement took 14.3 and 16.3 min here, against 32.3 and 32.7 min on pass-8 at the same thread count, beside fn-9, syn-9 and early-9 at a load average of 3 to 7; pass-8 recorded no load.

Clock tree
----------

=============================== ============= =============
figure (clock tree and repair)  cts-9 (A)     cts-9b (B)
=============================== ============= =============
register skew at SS (tree)      80.8 ps       104.4 ps
setup at SS, worst              -45.3 ps      -40.3 ps
setup at SS, total              -2,264.1 ps   -273.5 ps
setup at FF, worst              62.1 ps       18.7 ps
hold at SS, FF                  15.3, 14.5 ps 15.1, 14.8 ps
hold buffers                    7,751         7,496
standard-cell area              56,584 um2    56,374 um2
tree session                    45.7 min,     46.9 min,
                                8.0 GB        7.6 GB
repair session                  25.2 min,     21.1 min,
                                6.0 GB        5.8 GB
=============================== ============= =============

Revision A's worst path is no longer the input ``in_desc_valid`` (cts-8: -79.7 ps) but the UL-SCH compactor's ``dense_count[2]`` into the enable of clone 3 of its next-row clock gate, whose clock arrives 106.0 ps before the launching register's (357.2 ps against 463.2 ps at SS), through 26 cells.
Revision B's worst is the part-2 compactor's ``dense_count[0]`` into slot-buffer bank 0's ``addr_in[3]``, whose clock arrives 74.7 ps before the launch (364.2 ps against 438.9 ps), the last 250 ps of it eight buffers of wire.

The tree session's own steps, read off the log's growth once a minute: the tree builder itself took about 3 minutes (16:25 to 16:28 UTC on revision A), and the project's steps after it the rest: the far sinks' lines about 11 minutes, the SRAM clock lines about 6, the four rounds of gated branches about 4, the port registers about 4, the scan order about 2, and the legalization and the reports about 8.
Each of those steps times the design again at three corners, which is where a shorter tree session would have to save.

Global route
------------

============================== ============= =============
figure (global route)          grt-9 (A)     grt-9b (B)
============================== ============= =============
overflow, extra passes         0, 12         0, 12
antenna violations             0             0
setup at SS, worst             -46.0 ps      -38.5 ps
setup at SS, total             -1,346.9 ps   -828.6 ps
hold, worst                    -16.4 ps      -8.2 ps
pin access                     16.0 min      20.3 min
router                         26.3 min      25.3 min
stage time, peak memory        49.8 min,     53.0 min,
                               9.9 GB        9.6 GB
============================== ============= =============

Figures are on global-route parasitics, before the route-repair stage; both worst holds are in ``scan_clk`` (revision A from ``scan_in[3]`` into part-1 bank 6's ``add_value[5]``, revision B into the status crossing's ``target_data[57]``).
Revision A's worst setup path ends in ingress's ``dense_stored[86]``, and the UL-SCH compactor's clock-gate enables of cts-9 follow at -33.9 ps; revision B's ends in the part-2 compactor's ``remaining[7]``.
Pin access took 64 and 81 CPU minutes in 16.0 and 20.3 minutes at four threads, so it is the part of the stage that more threads would shorten.

Route repair
------------

============================== ============= =============
figure (route repair)          rr-9 (A)      rr-9b (B)
============================== ============= =============
overflow                       0             0
setup at SS, worst             -18.0 ps      -12.4 ps
setup at SS, total             -182.6 ps     -24.2 ps
endpoints under zero at SS     15            5
hold at FF, worst              14.9 ps       9.1 ps
hold buffers added             446           567
standard-cell area             56,711 um2    56,512 um2
stage time, peak memory        20.0 min,     18.4 min,
                               6.9 GB        6.7 GB
============================== ============= =============

Figures are on global-route parasitics.
On both revisions the worst path is the part-2 compactor's ``dense_count[0]`` into slot-buffer bank 0's address, timed with the macro's clock at 347.4 ps (early, with the on-chip derate) against the launching register's 417.4 ps (late) at SS on revision A, and 338.9 ps against 408.2 ps on B.
After the tree the macro's late clock arrival at SS was 429.2 ps on revision A, 19.2 ps before the registers' mean, as the tree's SRAM clock lines aim (``flow/cts.tcl``, section SRAM clock pins).

``runs/rr-9-density.png`` draws revision A's database after the route repair (rr-9) with its placement density, made by ``scripts/layout_image.tcl``: slot-buffer banks under the north edge, the channel memory at the west edge, the maps in the south arm, the path memories east of the corner, and the notch empty.

Detailed route of revision B
----------------------------

Revision B's detailed route (run route-9b, ``make detail_route-b``, 14 threads, ``DRT_END_ITERATION`` 64) started from rr-9b at 18:43 UTC, alone on the route lock; revision A's waits for the lock, and about 100 minutes more did not fit in this pass.
Its passes left 118,385, 32,074, then 1,447 after pass 3, 185, 121 and 105 after passes 4 to 6, 53 after passes 10 and 11, and 29, 28, 28 and 28 after passes 12 to 15, about 90 minutes after its start, with the first three passes taking about 17, 19 and 15 minutes and each later pass 1 to 3 minutes at 26 to 30 GB.
The router's report after pass 15 holds 28 markers (10 shorts, 11 metal spacing, 3 cut spacing, 3 end-of-line keep-out, 1 end-of-line spacing), every one on M5, M6 or their vias at x 125.4 to 137.9 um and y 30.8 to 36.0 um, over map 3 (x 121.4 to 138.1 um, y 2.2 to 86.2 um).
They are the kind that pass-5 left over revision A's map 3 and pass-6 over revision B's map 2: M6 wires over a map among the M6 pads of the memory grid's via stacks, in a corner of the macro that the global route's further 0.15 off M6 over maps 2 and 3 did not clear.
The later passes took the count to 2 by pass 37 (about 20:30 UTC), and it stayed at 2 to pass 53: a short between nets ``_191825_`` and ``_199586_`` on M6 at x 134.5 um, y 33.0 um, and a spacing marker between VSS and ``net16011`` on M6 at x 127.3 um, y 33.7 um, both over map 3.
Pass 53, a stubborn-tiles pass, had run over 10 minutes at 50% when the route was stopped at 20:58 UTC, 2 h 15 min after its start, because the eleven passes left could not end before the pass had to be recorded; the stage writes its database only at its end, so no routed database of pass-9 exists and the ECOs, finish and sign-off did not run.
