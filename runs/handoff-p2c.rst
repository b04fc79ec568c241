handoff-p2c
===========

The first build of the hand-off views, on 26 December from 06:10 UTC. The views were written by the scripts of commit d40a7e1 (a later change to ``scripts/handoff_model.tcl`` touches a comment only), and the checks ran as committed after it.
No final database existed, so the source was a copy of grt-p2c's global-routed database (``runs/pass-2.rst``), with parasitics estimated from its global routes (``HANDOFF_SPEF`` empty).
The GDS was streamed from that database's DEF as the stream stage streams ``6_final.def``, so it has no signal wires.
The include line for ``flow/handoff.mk`` was not yet in the Makefile, so each target was run as ``make -f Makefile -f flow/handoff.mk TARGET HANDOFF_DB=<copy>/5_1_global_route.odb HANDOFF_SPEF= HANDOFF_GDS=<its stream>``, four threads a session, beside other runs on a machine with a load of 15 to 20.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - step
     - result
     - time, memory
   * - parasitics
     - estimated SPEF, 337 MB, copied for TT and FF
     - 35 s for the estimate, 2.4 GB
   * - abstract and netlist
     - 708 pins, obstructions cut to 2 rectangles on 20 layers
     - 17 s
   * - timing models
     - SS, TT and FF, 0.63 MB each
     - 3 min alone, 6 min for all three side by side, 3.6 GB each
   * - SDCs
     - func 2,175 lines, shift 2,158 lines
     - 8 min each, side by side, 7.9 GB each
   * - GDS
     - 58 MB, top cell ``ucidmx``
     - 32 s (stream), copy

Checks
------

.. code-block:: text

   hand-off files: pass
   abstract ucidmx.lef: 708 pins compared, 40 obstructions, outline 109859.0 um2, notch in 1 rectangles
   hand-off abstract: pass
   hand-off timing model SS: FAIL, 35 of 36 figures differ by more than 2.0 ps
   hand-off timing model TT: FAIL, 35 of 36 figures differ by more than 2.0 ps
   hand-off timing model FF: FAIL, 35 of 36 figures differ by more than 2.0 ps

Model minus block, in ps, over the checked ports (``rst_n`` apart).
The block's figures are the database timed with its SPEF at one corner; the model's are the model timed under a pass-through wrapper with propagated clocks and the functional SDC's uncertainty and derates.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - input, latest arrival allowed
     - +41.9 to +52.8
     - +30.5 to +40.7
     - +23.7 to +34.4
   * - input, earliest arrival allowed
     - -48.0 to -34.5
     - -36.7 to -25.5
     - -30.3 to -20.5
   * - output, latest arrival
     - +5.6 to +16.2
     - +4.1 to +10.5
     - +3.2 to +7.7
   * - output, earliest arrival
     - +40.5 to +276.0
     - +27.3 to +193.7
     - +20.5 to +149.3
   * - ``rst_n``, latest arrival allowed
     - +680.7
     - +530.5
     - +444.7

Every difference makes the model optimistic.
Three causes were found by reading the models and timing them under changed conditions.

1. ``write_timing_model`` leaves out the SDC's derates and uncertainty. Timed with ideal clocks and neither, the outputs' latest arrivals were about 5% below the block's (1,148.4 against 1,200.3 ps for ``in_llr_ready`` at SS). Derates and uncertainty at the top bring the outputs to within 16 ps, but they do not act on setup and hold values, so the inputs keep the derate's share of the clock-tree delay and of the path, about 50 ps at SS.
2. Each output has a single clock-to-output table, which holds the latest path. At the top an output then changes no earlier than 95% of its latest arrival, while in the block ``in_llr_ready`` can change 276 ps earlier than that at SS and 149 ps at FF. Hold checks at the top read from such a model pass where they fail flat.
3. The SDC bounds ``rst_n`` and ``cfg_rst_n`` by 1,000 ps ignoring clock latency. The model gives a setup value against ``clk`` that counts the clock-tree delay, 681 ps later than the bound at SS.

The rest of the outputs' latest-arrival difference (4 to 16 ps) was not traced.
A first try of the model's side with ideal clocks put every output 800 ps early, because the timer then takes the model's clock-tree delay out again ("macro clock tree delay"), so the check propagates the clocks.

Two faults in the check were found and fixed on the way.
A search from an input port, in a session whose input delays refer to a register's clock pin, had not ended after 28 minutes with reconvergence pessimism removal on, and again after 9 minutes with it off; the model writer, which takes the port delays out, took 3 minutes for every port. The check now reads the SDC while the clocks are still ideal, so that the port delays refer to the clock alone, which the figures do not depend on, and its 36 reports take about a minute.
The model's side first overwrote the variable that selects the side with a loop variable, and read the block's figures that it should have written.

Not run or not checked
----------------------

The routed path (``6_final.odb``, its extracted SPEF and the stream stage's GDS), ``make handoff`` itself and revision B were not run.
The SDCs were not read back by a second session, and no top-level tool has read any view.

Self-test
---------

``make check-handoff-selftest`` on these views, beside the checks above (about 5 minutes):

.. code-block:: text

   check-handoff-files: failed on its bad input: FAIL ucidmx_shift.sdc is missing or empty
   check-handoff-lef-pin: failed on its bad input: FAIL pin cfg_clk differs: database only {{M5 156240 302100 156264 302400}}, abstract only {{M5 156240 302172 156264 302472}}
   check-handoff-lef-notch: failed on its bad input: FAIL obstruction on M5 at 0 0 451440 302400 reaches into the notch at 272592 153360 451440 302400
   check-handoff-arcs: failed on its bad input: FAIL in_llr_valid min: no arc in the model, the block gives 613.614 ps
   hand-off check self-test: every check failed on its bad input

The timing check fails on the good models as well, so its self-test shows only that a missing arc is named, not that a wrong value would be found once the models agree with the block.
