handoff-p3
==========

The timing models were rebuilt on 26 December from 11:53 UTC on a copy of the global-routed database of revision A from pass 3 (run grt-p3, 618 overflow, no repair, ``runs/pass-3.rst``), treated as the final database for this test.
The parasitics were estimated from its global routes (``HANDOFF_SPEF`` empty).
The views were written by the scripts of commit e83d782, and the arc check and its self-test ran with the check of commit fbec0ce, whose figures equal those of the check before it to the last digit.
Each target was run as ``make TARGET HANDOFF_DB=<copy>/5_1_global_route.odb HANDOFF_SPEF=``, four threads a session.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - step
     - result
     - time, memory
   * - parasitics
     - estimated SPEF, 319 MB, copied for TT and FF
     - 0.7 min, 2.2 GB
   * - abstract and netlist
     - 708 pins
     - 0.2 min, 1.0 GB
   * - timing models
     - SS, TT and FF, 0.63 MB each
     - 2.3 to 2.5 min each, two side by side, 2.8 GB each
   * - arc check
     - three corners
     - 4 min 21 s
   * - self-test
     - five bad inputs
     - 3 min 9 s

No SDC or GDS was written, so ``check-handoff-files`` was not run.
``check-handoff-lef`` passed: 708 pins compared, 40 obstructions, outline 109,859.0 um2, notch in one rectangle.

Checks
------

.. code-block:: text

   hand-off timing model SS: FAIL, 35 of 36 figures differ by more than 2.0 ps, 26 of them optimistic
   hand-off timing model TT: FAIL, 35 of 36 figures differ by more than 2.0 ps, 26 of them optimistic
   hand-off timing model FF: FAIL, 35 of 36 figures differ by more than 2.0 ps, 26 of them optimistic

   in_llr_valid       max     901.955    941.310   39.355 FAIL optimistic
   in_llr_valid       min     375.721    343.668  -32.053 FAIL optimistic
   rst_n              max     944.160   1374.502  430.342 FAIL optimistic
   in_llr_ready       max     990.626    995.930    5.304 FAIL pessimistic
   in_llr_ready       min     634.793    887.461  252.668 FAIL optimistic

Causes
------

Four causes had been given for the failure on grt-p2c's database.
Each was tried in two ways at SS.
The model was written five times in one session, as the flow writes it, with the derates at 0.5 and 1.5, with no derates, with no clock uncertainty as well, and with the exceptions on ``rst_n`` and ``cfg_rst_n`` removed.
The arc check was then run with the derates taken out of the SDC on both sides (all three corners), and with the uncertainty taken out as well (SS).
Both ran from scratch copies of the scripts in the build folder, not from the repository.

The first four models were identical to the byte and to the flow's own model, so ``write_timing_model`` ignores ``set_timing_derate`` and ``set_clock_uncertainty``.
The fifth added three hold arcs, from the ``-hold`` false paths that were removed, and left the setup values of ``rst_n`` and ``cfg_rst_n`` unchanged, so the writer also ignores ``set_max_delay``.

Model minus block, in ps, at SS:

.. list-table::
   :header-rows: 1

   * - figure
     - as checked
     - no derates
     - no derates, no uncertainty
   * - input, latest arrival allowed
     - +26.5 to +45.5
     - within 0.001
     - within 0.001
   * - input, earliest arrival allowed
     - -32.2 to -25.2
     - within 0.001
     - within 0.001
   * - output, latest arrival
     - +5.3 to +22.5
     - +5.1 to +21.5
     - +5.1 to +21.5
   * - output, earliest arrival
     - +31.8 to +252.9
     - +33.5 to +266.2
     - +33.5 to +266.2
   * - ``rst_n``, latest arrival allowed
     - +430.3
     - +428.4
     - +458.4

At TT and FF, as checked and without derates:

.. list-table::
   :header-rows: 1

   * - figure
     - TT
     - TT, no derates
     - FF
     - FF, no derates
   * - input, latest arrival allowed
     - +21.4 to +36.3
     - within 0.001
     - +18.4 to +31.2
     - within 0.001
   * - input, earliest arrival allowed
     - -25.6 to -19.5
     - within 0.001
     - -21.8 to -16.3
     - within 0.001
   * - output, latest arrival
     - +3.9 to +15.2
     - +3.7 to +14.4
     - +3.0 to +10.4
     - +2.9 to +9.9
   * - output, earliest arrival
     - +23.1 to +203.7
     - +24.3 to +214.4
     - +18.0 to +179.0
     - +19.0 to +188.4
   * - ``rst_n``, latest arrival allowed
     - +338.8
     - +337.0
     - +286.6
     - +284.9

Clock uncertainty is not a fault of the model.
The top's ``set_clock_uncertainty`` moved the model's input figures by exactly 30 ps (setup) and 8 ps (hold), as it moved the block's, so the differences did not change when it was removed on both sides.
A model that held the block's uncertainty would be charged twice at the top.
The check already applies the SDC's uncertainty on both sides and stays as it was.
Only ``rst_n`` moved, by 30 ps, because the block's bound with ``-ignore_clock_latency`` carries no uncertainty while the model's setup arc does.

The derates are a limit of ``write_timing_model``.
Without them on either side every input figure agrees with the block's, so the derates are the whole of the inputs' difference.
At the top the derate acts on the model's clock-to-output arcs as on a cell delay, and the outputs' differences moved by only 0.3 to 1.1 ps when it was applied to the whole arc instead of to each cell and net.
It does not act on setup and hold values, and ``-cell_check`` would scale the whole value, while the block's value is a late data path minus an early clock path.
A single number can hold that only if the writer applies the derates, which it does not.
The check compares the model under the SDC's derates, as a top would time it, and keeps failing on the inputs.

The single clock-to-output table is a limit of ``write_timing_model``.
Each of the model's 434 output pins has exactly one ``rising_edge`` arc, from the latest path, and the writer has no option for the earliest.
The earliest output change read up to 252.9 ps late at SS (``in_llr_ready``).

The reset bound is a limit of ``write_timing_model``, and of Liberty.
The writer ignores ``set_max_delay``, and a setup arc counts from the clock at the model's pin, so it cannot hold a bound that ignores clock latency.
The model gives the first reset register's ordinary setup time, -404.5 ps against ``clk`` at SS, which lets ``rst_n`` arrive 430.3 ps later than the block's bound allows.

The outputs' latest arrival, which read late on grt-p2c and was left untraced there, comes from the output tables.
The transition of ``in_llr_ready`` in the model at SS was 144.1 ps, and the OA211x2 cell that drives it gives 144.2 ps alone into the net's 37.3 fF, while the block gives 271.2 ps at the port after 72.6 ps of wire.
The tables therefore treat the port's net as a lumped load on its driver.
The latest arrival then came out 5.1 to 21.5 ps late at SS without derates, which is pessimistic.
The check does not compare transitions, so the much faster transition of the model is not caught by it.
The record of grt-p2c called every difference optimistic, which holds for all figures but the outputs' latest arrival.

Change to the check
-------------------

The check now names each failing figure optimistic or pessimistic, and counts the optimistic ones, so that the top can tell the harmful differences from the costly ones.
The tolerance of 2 ps stays, and the measured effect of derating whole arcs (at most 1.1 ps) lies within it.
The self-test gained a bad slow model whose setup values of ``in_llr_valid`` are raised by 200 ps.
The good models read optimistic there, so the check must measure the value to name it pessimistic:

.. code-block:: text

   check-handoff-files: failed on its bad input: FAIL ucidmx_shift.sdc is missing or empty
   check-handoff-lef-pin: failed on its bad input: FAIL pin cfg_clk differs: database only {{M5 160944 302100 160968 302400}}, abstract only {{M5 160944 302172 160968 302472}}
   check-handoff-lef-notch: failed on its bad input: FAIL obstruction on M5 at 0 0 451440 302400 reaches into the notch at 272592 153360 451440 302400
   check-handoff-arcs: failed on its bad input: FAIL in_llr_valid min: no arc in the model, the block gives 375.721 ps
   check-handoff-arcs-value: failed on its bad input: in_llr_valid       max     901.955    741.310 -160.645 FAIL pessimistic
   hand-off check self-test: every check failed on its bad input

The files case proves little here, because the SDCs and the GDS were missing from this folder as well.

Retry on OpenROAD 26Q2
----------------------

The limits of ``write_timing_model`` were tried twice more on the installed OpenROAD 26Q2, on small netlists of LVT cells at SS, linked without a database.
In the second try ``openroad -version`` printed ``26Q2`` and no commit, so whether the build changed between the two tries cannot be told.

The first try used a netlist of three buffers and one register.
One model was written with no derate, one after ``set_timing_derate -late 1.5`` and ``-early 0.5``, and one after ``set_max_delay 50`` to the output as well.
The three models are identical to the byte, while ``report_checks`` in the same session times the derates (the register's input arrives at 122.52 ps with them):

.. code-block:: tcl

   read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
   read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef
   set p $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
   foreach g {INVBUF SEQ SIMPLE} { read_liberty [lindex [lsort [glob $p/asap7sc7p5t_${g}_LVT_SS_nldm_*.lib*]] 0] }
   read_verilog t.v
   link_design t
   create_clock -name clk -period 1000 [get_ports clk]
   set_input_delay 100 -clock clk [get_ports a]
   set_output_delay 100 -clock clk [get_ports y]
   write_timing_model -library_name m0 -cell_name t m0.lib
   set_timing_derate -late 1.5
   set_timing_derate -early 0.5
   write_timing_model -library_name m0 -cell_name t m1.lib
   set_max_delay 50 -to [get_ports y]
   write_timing_model -library_name m0 -cell_name t m2.lib

``t.v`` holds ``a`` through a ``BUFx2_ASAP7_75t_L`` into a ``DFFHQNx1_ASAP7_75t_L`` and its ``QN`` through two more buffers to ``y``.

The second try started from the command's options in this build.
``help write_timing_model`` lists ``-scene``, ``-library_name`` and ``-cell_name``, and nothing on derates, exceptions, clock latency or early paths.
Every session ran with ``-threads 4`` and read the AO cells as well.
The same netlist was written again under each form of the derate and of ``set_max_delay`` in the table below, one model after each setting in one session.
A second netlist (``two.v``) drives ``y`` from an ``AND2x2_ASAP7_75t_L`` whose inputs are the register's ``QN`` and the same ``QN`` after four buffers, so that its earliest and latest paths to the output differ.
All eleven models of each netlist are identical to the byte, and the three-buffer models equal the first try's.

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - setting
     - ``report_checks`` on ``t.v`` at SS
     - model
   * - none
     - register input 115.0 ps at the latest, output 89.1 ps
     - reference
   * - ``-late 1.5`` and ``-early 0.5``, whole or ``-cell_delay`` or ``-data``
     - register input 122.5 ps, output 133.7 ps
     - unchanged
   * - the same on the instance of the first output buffer only
     - output 101.0 ps
     - unchanged
   * - the same with ``-cell_check``
     - register required time 4.1 ps instead of 8.1 ps (hold) and 976.7 ps instead of 984.4 ps (setup)
     - unchanged
   * - the same with ``-clock`` or ``-net_delay``
     - no change, because the clock is ideal and the nets have no parasitics
     - unchanged
   * - ``set_max_delay 50`` to ``y``, then from ``a``, then from ``a`` with ``-ignore_clock_latency``
     - output slack -139.1 ps, register input slack -80.6 ps
     - unchanged

With a load of 1.44 fF on ``y`` (the model's first table index), ``two.v`` gives 75.3 ps on its earliest path and 149.6 ps (rise) and 159.5 ps (fall) on its latest.
The model holds one ``rising_edge`` arc with exactly the latest values, so the earliest output change reads 74.2 ps (rise) and 84.1 ps (fall) late.

``-scene`` was tried in a session that read the SS and FF libraries and defined a scene on each (``define_scene SS -liberty``, ``define_scene FF -liberty``) under one SDC.
Without ``-scene`` the command then stops with STA-0103.
The SS model equals the model of a session with SS alone to the byte, on both netlists, and on ``t.v`` also with the scenes read and defined in the other order.
The FF model keeps the FF setup, hold and transition values, but its clock-to-output table is close to the slow corner's.
On ``t.v`` it starts at 87.4 ps (rise) and 91.1 ps (fall), against 48.5 and 47.2 ps from a session with FF alone and 89.6 and 92.8 ps at SS.
On ``two.v`` it starts at 147.2 and 157.6 ps, against 81.6 ps from a session with FF alone.
Both models carry the ``nom_voltage`` and ``nom_temperature`` of the corner that was read and defined first.
On ``t.v`` the derates and a ``set_max_delay`` to ``y`` again left both scene models unchanged to the byte.
``-scene`` therefore shows the fault of several loaded corners and is not used.
The hand-off writes each corner's model as a make target and an OpenROAD session of its own, which reads only that corner's cell libraries (``flow/handoff.mk``, ``scripts/handoff_model.tcl``).

A third try, on 2026-12-29, ran the first try's script on ``t.v`` again with one thread, in a session that read only the SS libraries.
``report_checks`` gave the output 89.13 ps without the derates and 133.69 ps with them, and the three models (none, the derates, the derates with ``set_max_delay 50`` to ``y``) are again identical to the byte.
The sign-off command's note on closing now says to write each corner's view in a session of its own; the hand-off already does, and this try loaded one corner.

The limits above therefore still stand, and the pending row ``handoff-arcs`` stays a row of the tool.
The form ``-net_delay`` was not judged, since neither netlist has wire parasitics, and no model from either try was timed at a top.
The scripts and models of both tries stayed outside the repository.

Not run or not checked
----------------------

The SDCs, the GDS, the files check, the routed path (``6_final.odb`` with its extracted SPEF), revision B and any top-level tool were not run.
The parasitics are estimates from global routes of a database that still overflows.
The split of each input's difference into data path and clock-tree delay follows from the derate arithmetic and was not measured path by path.
The output tables were read and timed only at the check's load of 3 fF.
