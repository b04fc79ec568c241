handoff-p6
==========

The timing models of revision A were built on 29 December from 15:59 UTC on fin-6's final database (``6_final.odb``, ``runs/pass-6.rst``) with the finish stage's extracted parasitics, and the arc check was run on them.
The scripts, constraints and Makefile were those of commit 104cbfd, with no change in the working tree.
The finish stage writes ``6_final_slow.spef`` and ``6_final_fast.spef`` from the same database, and the two files differ only in their ``*DATE`` line.
The parasitics target therefore loses nothing by copying the one file given as ``HANDOFF_SPEF`` (the slow one) for every corner.
The views and the stage records were written outside the build folder, at four threads a session:

.. code-block:: text

   make -j2 handoff-layout handoff-models HANDOFF_DB=<fin-6>/6_final.odb HANDOFF_SPEF=<fin-6>/6_final_slow.spef \
       HANDOFF_DIR=<views> BUILD_DIR=<views>/build
   make check-handoff-arcs HANDOFF_CORNERS=SS <same variables>    (then FF beside it, then TT)

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - step
     - result
     - time, memory
   * - parasitics
     - extracted SPEF, 697 MB, copied for SS, TT and FF
     - 3 s
   * - abstract and netlist
     - 708 pins
     - 0.7 min, 2.7 GB
   * - timing models
     - SS, TT and FF, 0.63 MB each
     - 4.5 to 4.6 min each, two side by side, 4.6 GB each
   * - arc check
     - one corner a make call, SS and FF side by side
     - 4 min 8 s to 4 min 31 s a corner, 4.2 GB

One corner a session
--------------------

The sign-off command's note on closing says that each corner's view must be written in a session of its own, because with several corners loaded the fast view gets the slow delays and hides hold misses at the top.
``scripts/handoff_model.tcl`` already works that way.
Each corner is a make target with its own OpenROAD session, which reads the ten cell libraries of ``HANDOFF_CORNER`` and the four SRAM views, and neither calls ``define_corners`` nor sources ``flow/corners.tcl``.
The script's library commands were also run alone for SS and for FF, and each session held one scene with only that corner's cell libraries.
The models carry their own corner's delays.
The latest ``in_llr_ready`` arrival reads 596.3 ps from the FF model against the block's 593.7 ps at FF, and 960.5 ps from the SS model against 955.4 ps at SS.
The script was not changed, so the check's self-test was not run again.

Checks
------

.. code-block:: text

   hand-off timing model SS: FAIL, 35 of 36 figures differ by more than 2.0 ps, 26 of them optimistic
   hand-off timing model TT: FAIL, 35 of 36 figures differ by more than 2.0 ps, 26 of them optimistic
   hand-off timing model FF: FAIL, 35 of 36 figures differ by more than 2.0 ps, 26 of them optimistic

   in_llr_valid       max     821.993    865.134   43.141 FAIL optimistic
   in_llr_valid       min     230.421    199.102  -31.319 FAIL optimistic
   rst_n              max     863.242   1234.370  371.128 FAIL optimistic
   in_llr_ready       max     955.417    960.460    5.043 FAIL pessimistic
   p2_data[0]         min     526.674    754.930  228.256 FAIL optimistic

Model minus block, in ps, against handoff-p3 (grt-p3's global-routed database with estimated parasitics):

.. list-table::
   :header-rows: 1

   * - figure
     - SS, p3
     - SS, p6
     - TT, p3
     - TT, p6
     - FF, p3
     - FF, p6
   * - input, latest arrival allowed
     - +26.5 to +45.5
     - +28.8 to +44.1
     - +21.4 to +36.3
     - +21.8 to +32.8
     - +18.4 to +31.2
     - +18.0 to +28.1
   * - input, earliest arrival allowed
     - -32.2 to -25.2
     - -31.3 to -24.9
     - -25.6 to -19.5
     - -23.9 to -19.1
     - -21.8 to -16.3
     - -20.1 to -15.9
   * - output, latest arrival
     - +5.3 to +22.5
     - +4.7 to +5.6
     - +3.9 to +15.2
     - +3.3 to +3.7
     - +3.0 to +10.4
     - +2.4 to +2.6
   * - output, earliest arrival
     - +31.8 to +252.9
     - +27.0 to +228.3
     - +23.1 to +203.7
     - +19.8 to +165.6
     - +18.0 to +179.0
     - +14.9 to +130.4
   * - ``rst_n``, latest arrival allowed
     - +430.3
     - +371.1
     - +338.8
     - +282.2
     - +286.6
     - +234.1

The pattern of handoff-p3 holds on the routed database, with the same 26 optimistic figures at each corner.
The inputs still differ by the block's derates, which ``write_timing_model`` leaves out of setup and hold values.
The earliest output change is still read from the single clock-to-output table of the latest path, worst at ``p2_data[0]`` (228.3 ps at SS).
The ``rst_n`` bound, which ignores clock latency in the SDC, is still a plain setup value in the model.
The outputs' latest arrivals now lie 2.4 to 5.6 ps late, which is pessimistic, against up to 22.5 ps on grt-p3's estimates, and the reason for the smaller spread was not traced.
Loading one corner a session, which the hand-off already did in handoff-p3, removes none of these differences, and the pending row ``handoff-arcs`` stays a row of the tool.

Not run or not checked
----------------------

The SDCs, the GDS, ``check-handoff-files``, ``check-handoff-lef``, the self-test, revision B and any top-level tool were not run.
The check does not compare transitions.
Both sides read the SRAMs' single typical view, and whether any checked path passes through an SRAM was not read.
The scripts of the one-scene test stayed outside the repository.
