Hand-off views
==============

Chip integration receives each revision of UCIDMX as a set of views drawn from its final database.
``make handoff`` writes them into the folder ``handoff`` of the revision's build folder (``build/ucidmx/handoff`` for revision A, ``build/ucidmx-b/handoff`` with ``REVISION=b``) and then checks each against its source.
No view is committed.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - file
     - contents
     - drawn from
   * - ``ucidmx.gds``
     - layout of the block. The SRAMs are empty cells, because the kit has no layout of them.
     - ``6_final.gds`` of the stream stage
   * - ``ucidmx.lef``
     - abstract: size, pins and obstructions
     - ``6_final.odb``, ``write_abstract_lef -bloat_occupied_layers`` with the notch cut out
   * - ``ucidmx.v``
     - netlist without fillers, taps or supply pins
     - ``6_final.odb``, ``write_verilog``
   * - ``ucidmx_SS.lib``, ``ucidmx_TT.lib``, ``ucidmx_FF.lib``
     - timing model of the functional mode at each corner
     - ``6_final.odb`` with its SPEF and the functional SDC without ``set_driving_cell``, ``write_timing_model``
   * - ``ucidmx_SS.spef``, ``ucidmx_TT.spef``, ``ucidmx_FF.spef``
     - parasitics of every net
     - ``6_final_slow.spef`` of the finish stage
   * - ``ucidmx_func.sdc``, ``ucidmx_shift.sdc``
     - constraints of each mode, as the timer read them on the final database
     - ``constraints/func.sdc`` and ``constraints/shift.sdc``, ``write_sdc``

The sources are make variables (``HANDOFF_DB``, ``HANDOFF_GDS``, ``HANDOFF_SPEF``).
With ``HANDOFF_SPEF`` empty the parasitics are estimated from the database's global routes, which gives early views of a database that is not yet routed.
``make handoff-views`` writes and checks the views from the sources as given, without running the flow first.

Abstract
--------

The pins of the abstract are those of the database, with their direction, layer and rectangle.
``VDD`` and ``VSS`` are given as their M9 straps.
Every layer from the threshold-voltage implants to ``Pad`` is obstructed over the L, and nothing is obstructed over the notch, where the channel estimator's cells and wires may lie.
``write_abstract_lef`` covers the whole bounding box, so ``scripts/handoff_layout.tcl`` replaces each of those rectangles by the rectangles of the die polygon.

LEF gives a block a rectangular ``SIZE``, the bounding box of the L.
A rectilinear outline needs obstructions on an ``OVERLAP`` layer, which the kit's technology LEF does not define, so the notch shows in the abstract only as a corner without obstructions.
The top floorplan must therefore let the channel estimator overlap the block's bounding box there.

Timing models
-------------

Each model is written in an OpenROAD session of its own, with only that corner's libraries loaded, because with several corners loaded the fast model takes the slow corner's clock-to-output delay.
The constraints are the functional SDC without ``set_driving_cell``, because ``write_timing_model`` counts the clock port's driving cell into every arc.
Reconvergence pessimism removal is turned off in that session, since every arc starts or ends at a port and no clock path is shared between launch and capture.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - pins
     - arcs
   * - ``clk``, ``cfg_clk``
     - smallest and largest clock-tree delay to the registers (``min_clock_tree_path``, ``max_clock_tree_path``)
   * - inputs of either clock domain
     - setup and hold to ``clk`` or ``cfg_clk``, one value each for a rising and a falling input
   * - outputs of either clock domain
     - delay and transition after the rising clock edge, in tables over the load from 0.72 to 92 fF
   * - ``rst_n``, ``cfg_rst_n``
     - setup only
   * - every pin
     - the capacitance that the block presents. For an output this is the capacitance of the port's own net, which the top adds to its load.

The arcs count the block's clock-tree delay, so the top must propagate its clocks into the model.
The model carries no clock uncertainty, and should not.
The top's own ``set_clock_uncertainty`` acts on the model's setup and hold arcs as it does on a register's, so a model that held the block's uncertainty would be charged twice.
The top's ``set_timing_derate`` acts on the model's clock-to-output arcs as on any cell delay.

The model leaves out the following, and each must be covered at the top by other means:

* the shift mode. ``scan_clk``, ``scan_en`` and ``test_mode`` have no arcs, and shift timing at the top needs the netlist, the SPEF and ``ucidmx_shift.sdc``.
* paths inside the block, register to register and through the SRAMs. The block's own sign-off covers them.
* the SRAMs' own timing. Their models have one typical view, which every corner reads, so a port path through an SRAM is an estimate at SS and FF.
* on-chip variation at the inputs. ``write_timing_model`` ignores ``set_timing_derate``, and a setup or hold value joins a late data path and an early clock path in one number, which no derate at the top can split again. Every input therefore reads optimistic by about 5% of its data path plus its clock-tree delay, by up to 45.5 ps at SS in run handoff-p3.
* the earliest output change. Each output has one clock-to-output table, which holds the latest path, so hold checks at the top see outputs change later than they can, by up to 252.9 ps at SS in run handoff-p3.
* the output wire. The output tables treat the port's net as a lumped load on its driving cell. In run handoff-p3 the transition of ``in_llr_ready`` in the model at SS (144 ps) was that of its OA211x2 cell alone into the net's 37.3 fF, while the block gave 271 ps at the port behind the wire's resistance. The latest output changes read 5.3 to 22.5 ps late there, which is pessimistic.
* the input transition. The setup and hold values are single numbers for an ideal input edge.
* the reset bound. ``rst_n`` and ``cfg_rst_n`` carry a 1,000 ps bound that ignores clock latency in the SDC. ``write_timing_model`` ignores ``set_max_delay``, so the model gives the first reset register's ordinary setup time, which counts the clock-tree delay, and reads 430.3 ps optimistic at SS in run handoff-p3. The top must carry the bound as its own ``set_max_delay -ignore_clock_latency`` to these pins, with the block's latest arrival allowed from the timing check.
* the port budgets. The SDC counts them from the mean clock arrival at the registers, and the model counts from the clock port.

Parasitics and constraints
--------------------------

ASAP7 has one set of extraction rules, so the three SPEF files hold the same extraction, each under its corner's name.

The repository's SDCs take their reference pins from a procedure of the sign-off tool (``at_mean_arrival``).
The hand-off SDCs are read on the final database with all three corners and the SPEF loaded and written back by the timer, so each port delay names the register clock pin that was chosen, and the file needs nothing else.
They keep ``set_driving_cell`` and ``set_load`` and name cells of the netlist.
``write_sdc`` writes each derate of an SRAM once for each corner's copy of its library, three identical lines.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - make target
     - script
     - fails when
   * - ``check-handoff-files``
     - ``check_handoff_files.sh``
     - a view is missing or empty, does not name the design where its format puts the name, or the GDS cannot be read by KLayout or has a top cell other than ``ucidmx``
   * - ``check-handoff-lef``
     - ``check_handoff_lef.tcl``
     - a pin of the database is not in the abstract with the same direction and the same layers and rectangles, the abstract has a pin that the database lacks, the size is not the die's bounding box, an obstruction reaches into the notch, or a routing layer is obstructed over less than the area of the L
   * - ``check-handoff-arcs``
     - ``check_handoff_arcs.sh`` with ``check_handoff_arcs.tcl``
     - at any corner, one of 36 figures of 18 ports of the model differs from the block's by more than 2 ps. Each such figure is named optimistic or pessimistic.

The timing check compares, at each corner, nine inputs and nine outputs, at least one of each interface and clock domain.
On the block, the final database is timed with its SPEF and the model's SDC, in a session of one corner.
On the model, a wrapper that passes the block's ports through is timed with propagated clocks, the SDC's uncertainty and derates, and the SDC's output load, as a top that applies the same constraints would time it.
An input's figures are the latest and earliest times at which it may reach its port, which are its time on the worst path plus or minus the path's slack.
An output's figures are its latest and earliest arrival at the port.
Every time counts from the clock edge at the clock port.
A figure is optimistic when the model lets an input arrive later or earlier than the block allows, shows an output's latest change too early or shows its earliest change too late, because a miss at the top is then hidden.
A missing arc counts as optimistic.

The tolerance of 2 ps covers what a correct model cannot reproduce.
The output tables are linear between load points that lie a factor of two apart, and over such a step the slow-corner tables bend by well under 1 ps.
Liberty keeps five decimals.
A derate applied to a whole clock-to-output arc instead of to each cell and net of the path moved the outputs' differences by 0.3 to 1.1 ps in run handoff-p3 (SS, with and without the derates on both sides).

``make check-handoff-selftest`` (``selftest_handoff_checks.sh``) makes a bad copy of each view and expects its check to fail with the fault named: the shift-mode SDC left out, the first signal pin moved up by 0.072 um, the M5 obstruction widened over the whole bounding box, the hold arc of ``in_llr_valid`` taken out of the slow model, and the setup values of ``in_llr_valid`` in the slow model raised by 200 ps.
The good models read optimistic on that input, so the last case shows that the check measures the value itself and names a pessimistic error as such.

Results
-------

No final database exists yet.
The first build of the views used the global-routed database of run grt-p2c (``runs/handoff-p2c.rst``).
The timing models and the abstract were then rebuilt on the global-routed database of revision A in pass 3 (run grt-p3, 618 overflow, no repair, ``runs/pass-3.rst``), copied into a build folder of its own, with parasitics estimated from its global routes (``runs/handoff-p3.rst``).
The GDS of grt-p2c is that database's DEF streamed as the stream stage does, with cells, supply grid and pins but no signal wires.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - check
     - grt-p2c
     - grt-p3
   * - files
     - passes, 12 views
     - not run, no SDC or GDS was written
   * - abstract
     - passes, 708 pins compared, 40 obstructions on 20 layers, L of 109,859.0 um2, notch 178.848 by 149.04 um
     - passes, 708 pins compared, 40 obstructions, L of 109,859.0 um2
   * - timing models
     - fails at every corner, 35 of 36 figures
     - fails at every corner, 35 of 36 figures, 26 of them optimistic
   * - self-test
     - every check fails on its bad input with the fault named
     - every check fails on its bad input with the fault named, and the raised setup value is named pessimistic. The files check also missed the SDCs and the GDS, which were not written.

With the derates left out on both sides, all 16 input figures of the model agree with the block's within 0.001 ps at every corner, and the remaining differences are those of the earliest output change, the output wire and the reset bound.
At SS, without the clock uncertainty on both sides as well, the differences do not change, except at ``rst_n``, whose bound carries no uncertainty in the block.

The routed path (``6_final.odb`` of the finish stage, its extracted SPEF and the stream stage's GDS) has not been run, and neither has revision B.
No tool of the top level has read the views.
