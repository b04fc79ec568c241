ci-time
=======

``make ci`` has four parts: the model's self-check and sizing sweep, the function checks (``signoff run --only lock,design,bench,coverage,mutants``), the flow through stitching with the floorplan check, and the early sign-off run on the stitched database.
Up to commit e83d782 only the function checks ran beside the flow, which waited for the model check, and the early run waited for the floorplan check.
Two fresh clones had taken 32 min 51 s and 30 min 0 s.

Where the time went
-------------------

The parts of commit e83d782 were timed one at a time in a fresh clone (run ci-p0, 26 December from 11:54 UTC), with the function checks beside the flow as in CI.
The machine's load average lay between 6 and 17 on its 15 cores, because other flows ran beside it.

===================================== ===========
part                                  wall time
===================================== ===========
model check                           26 s
function checks                       8.0 min
synthesis                             10.4 min
scan, floorplan                       0.7 min
grid                                  5.4 min
global placement                      8.8 min
stitching                             1.6 min
floorplan check                       about 0.4 min
early sign-off run                    6.3 min
===================================== ===========

Of the grid stage, ``check_power_grid`` took 309 s (113 s on VDD, 196 s on VSS), and building the grid took 8 s, in a copy of the stage that timed each step on the floorplan database of the CI run of commit 8369c6a.
The check reads the database and changes nothing in it, so the database written without it is identical byte for byte to the stage's.
In the early run, the six timing sessions (two modes at three corners) take about a minute each and the two audits that follow about four.
At four jobs the shift mode's FF and TT sessions waited about a minute for slots.

Changes
-------

The connectivity check is a stage of its own (``flow/grid_check.tcl``, target ``grid-check``) between the grid and stitching, so that ``make -j`` runs it beside global placement.
It was seen to fail on a bad input: with a floating 2 um piece of VDD metal added on M5 to the grid's database, it stopped with PSM-0069 after 118 s and wrote no record.

``make ci`` starts the model check and the function checks, makes synthesis, then the rest of the flow with ``make -j 2``, and then runs the floorplan check beside the early run.
Each part writes its log and exit status under ``build/ci``, and a part that leaves no status counts as failed.
The recipe was tried with stand-in targets in place of the real ones: with no failure it passed, and with the function checks, the early run, the grid check, synthesis, or the model check and floorplan check together failing, it listed each failed or unrun part and exited with an error.
The early run takes seven jobs, so that its six timing sessions and the placement survey start at once.

No stage's settings changed.
The stitched database of run ci-s1 is identical byte for byte to that of the CI run of commit 8369c6a, which has the same RTL and flow.

Results
-------

``.ci/run`` ran in fresh clones of commit 47ca833 with an empty ``HOME``, beside other flows, and printed ``ci: 4 passed, 0 failed`` each time.

====== ============ ================== ===================================================================
run    wall time    load average       critical path
====== ============ ================== ===================================================================
ci-s1  29 min 36 s  11 to 17           synthesis 10.8, grid 0.4, global placement 9.9, stitching 1.6, early run 6.2 min
ci-s2  29 min 19 s  12 to 15           synthesis 10.8, grid 0.3, global placement 10.4, stitching 1.6, early run 5.6 min
====== ============ ================== ===================================================================

The grid check took 4.7 and 5.8 min beside global placement, and the function checks ended after 8.3 and 8.1 min, while synthesis still ran.
The early run's timing sessions all ended 71 s (ci-s1) and 62 s (ci-s2) after they started, against 2 min in ci-p0, but its audits took 4.8 and 4.4 min against 3.9 min, at a higher load.
Summed one after another, ci-p0's parts come to 34 minutes at the same time of day.
Global placement took 9.9 and 10.4 min beside the grid check, against 8.8 min in ci-p0 with no other part of the flow beside it.
How much of that is the check's four threads and how much the other flows' load was not measured.

What remains
------------

The critical path is now synthesis, global placement, stitching and the early run.
With the stage times of the CI run of commit 8369c6a (synthesis 9.1 min, global placement 7.3 min, stitching 1.3 min, early run 6 min) it comes to about 24 minutes, so 20 minutes is not reached without changing a result or a check.
ABC alone takes 330 to 367 s of synthesis in one process, global placement keeps its four pinned threads, and each audit of the early run is a single-threaded session of about four minutes.
The synthesis stage also writes ORFS's ``1_synth.odb`` (about 20 s), which nothing in the flow reads.
Asking ORFS for the netlist alone would save that time, but it changes the stage's command line, so every build would run synthesis once more, and it was not done.
