cts-p7
======

The repair after revision A's clock tree was run alone on the tree database of cts-p6 (``4_1_tree.odb``, built on place-p4), in the session of its own that the clock-tree stage now has.
On cts-p6 the whole stage had been stopped after 84 minutes inside the setup repair, with no repaired database.
Two runs were made on a copy of that database, both with ``openroad -threads 4`` on a machine shared with other runs:

======= ======================================= ==============================================================================
run     flow                                    how it was run
======= ======================================= ==============================================================================
cts-p7a repair commands of 8cdae14, bound 600   outside make, with the resizer's ``repair_setup`` debug messages, from 06:52 UTC
cts-p7b commit 2620803, no setup bound          ``make -o cts-tree cts``, from 07:35 UTC
cts-p7t commit cfa857b, tree session            ``make -o place cts-tree`` on place-p4's placed database, from 08:57 UTC
======= ======================================= ==============================================================================

The flow kept is cts-p7a's, committed as 8cdae14 (``CTS_SETUP_ITERATIONS`` = 600).
All figures are placement estimates with the clock wires as M5, as the flow times the tree, not sign-off figures.

Worst setup path
----------------

On cts-p6 the setup repair reported ``u_p1_report.truncs[31]`` as its worst endpoint at -65.084 ps from iteration 191 until it was stopped at iteration 840.
The path was read on the tree database in a session of its own with the repair session's setup (SS and FF, the flow constraints with the tree marked as built, propagated clocks, placement parasitics), before and after ``repair_design``, which left it unchanged.
The lines below are from that report, with the clock paths shortened:

.. code-block:: text

   Startpoint: u_p1_report.step$_SDFF_PP0_
   Endpoint: u_p1_report.truncs[31]$_SDFFE_PP0P_
   Corner: slow
                 19.5    1.1  373.6 ^ port_delay_126372/A (BUFx4_ASAP7_75t_L)
        1    1.3   13.0   29.2  402.8 ^ port_delay_126372/Y (BUFx4_ASAP7_75t_L)
                 20.5    1.0  430.4 ^ u_p1_report.step$_SDFF_PP0_/CLK (SDFHx4_ASAP7_75t_SL)
        2   17.1   51.6   59.1  489.6 v u_p1_report.step$_SDFF_PP0_/QN (SDFHx4_ASAP7_75t_SL)
                 83.6   22.4  511.9 v wire5289/A (BUFx12f_ASAP7_75t_SL)
                 67.0   21.2  565.8 v wire5288/A (BUFx12f_ASAP7_75t_SL)
                 98.2   31.9  628.5 v _346338_/A (BUFx12f_ASAP7_75t_SL)
                 75.3   23.9  688.1 v _346339_/B (OR5x1_ASAP7_75t_SL)
        2    1.9   32.6   57.1  745.2 v _346339_/Y (OR5x1_ASAP7_75t_SL)
        ...  15 more OR2 and OR3 ...
        2    1.6   15.7   25.6 1360.8 v _346355_/Y (OR2x2_ASAP7_75t_SL)
        1    0.6   13.3   31.3 1392.2 ^ _368455_/Y (XOR2x2_ASAP7_75t_SL)
        1    0.6   13.4   18.1 1410.4 ^ _368456_/Y (AND2x2_ASAP7_75t_SL)
                            1410.4   data arrival time
                 14.4    0.4 1380.6 ^ u_p1_report.truncs[31]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
                       -30.0 1350.6   clock uncertainty
                        14.1 1364.6   clock reconvergence pessimism
                       -24.4 1340.2   library setup time
                             -70.2   slack (VIOLATED)

``step`` is the registered count that enables the three status counters of the part-1 report (``allocs``, ``crc_fails`` and ``truncs``).
The counters lie along the north edge (x 79 to 234 um, y 277 to 300 um), but placement put ``step`` at (283.4, 103.7) um, about 190 um south of them and 158 um from the report's pop register ``counted`` at (427.1, 89.9) um.
From its output the path crosses three ``BUFx12f`` and 198.5 ps of buffered wire to the first gate of the carry chain of ``truncs``, where the enable enters, and the chain's 17 ``OR`` gates take 672.7 ps from there to bit 31.
The repair cannot shorten it, for four reasons:

* Every gate on the path is SLVT already, and all of the chain's gates but the second and third drive 1.2 to 2.9 fF, so a larger cell gains little.
* The launching and capturing registers are scan flops, which the flow excludes from sizing (``SDF*``).
* The long wire is already buffered with ``BUFx12f``.
* The resizer neither moves a register nor restructures logic.

The resizer says so itself (cts-p7a, ``repair_setup`` level 1): ``LEGACY* Phase: No change possible for endpoint u_p1_report.truncs[31]$_SDFFE_PP0P_/D``.

The clocks add little of their own.
``step``'s leaf buffer sits behind the delay ``port_delay_126372`` (29.2 ps at SS), which the stage's balancing of port registers put in front of the whole leaf for an early port register on it, and ``truncs[31]`` hangs on a far-leaf line with five repeaters from ``clknet_1_1_0_core_clk``, so the two clock paths part after the trunk buffer ``wire6063``.
Without the derates the launch would come at about 410 ps and the capture at about 401 ps, 9 ps against the path.
The 5% derates of the flow constraints take about 73 ps of the 70.2 ps miss: 46.7 ps on the 980 ps of data, 20.5 ps on the launch clock and 20.0 ps on the capture clock, less 14.1 ps of reconvergence credit.

The cause therefore lies in placement and in the counters' logic, not in the tree, and nothing in the tree session was changed for it.
Keeping ``step`` beside the counters, or keeping the late enable out of the head of the carry chain, would remove most of the path, and neither is in the clock-tree stage.
A port-register delay placed only in front of the port registers, rather than their whole leaf, would give ``step`` back up to 29 ps, but it was not tried.

Why cts-p6 did not end
----------------------

The repair was not stuck on the worst endpoint.
With ``-repair_tns 100`` the resizer's first phase takes every violating endpoint in turn, worst first, and works on each until it stops gaining.
The worst slack stays at ``truncs[31]`` while the others are repaired.
Without a bound the setup repair took 2,972 iterations and about 42 minutes on cts-p6's tree (cts-p7b, timing SS and FF only).
cts-p6 also timed TT in the same session, and had reached iteration 840 at most 31 minutes after writing its tree, when it was stopped, while cts-p7b reached iteration 840 about 9 minutes into its setup repair.
cts-p6 thus had most of its setup repair and all of its hold repair still ahead.

Fix
---

* The stage runs in two sessions, the make targets ``cts-tree`` (writes ``4_1_tree.odb``) and ``cts`` (reads it and writes ``4_cts.odb``), so a repair that is stopped or retuned starts again from the tree.
  ``make -n`` from this checkout lists the chain from ``synth`` through ``place``, ``cts-tree`` and ``cts``, and ``global_route`` still reads ``4_cts.odb``.
  The tree session of cts-p7t wrote a ``4_1_tree.odb`` equal byte for byte to cts-p6's, in 53.4 minutes and 8.0 GB, and its reports on the tree were cts-p6's except that an SRAM's line no longer names the aim, which the repair session cannot know.
  Run again in the same build folder afterwards, ``make -o place cts-tree`` printed ``cts_tree: up to date`` at once, so ``make cts`` there starts from that tree.
* The repair session leaves out the TT scene, which only the tree's reports need.
  The registers' arrivals at SS and FF after repair equalled the tree's in both runs, because repair does not change the clock nets.
* The setup repair gets ``-max_iterations``, a make variable on the repair's command line (``CTS_SETUP_ITERATIONS``, 600).
  Past the bound the resizer gives each endpoint left a single pass: on cts-p7a all 964 endpoints taken after iteration 600 got one, against up to 191 before.
  cts-p7a and cts-p7b printed the same iterations up to 616 and parted there.

Results
-------

=================================================== ================================ ================================ ================================
figure                                              cts-p6                           cts-p7a                          cts-p7b
=================================================== ================================ ================================ ================================
corners timed in the repair                         SS, TT, FF                       SS, FF                           SS, FF
setup bound                                         none                             600 iterations                   none
worst setup and hold before repair (all corners)    -1,246.4 and -127.2 ps           -1,246.4 and -117.1 ps           -1,246.4 and -117.1 ps
electrical repair                                   1,869 buffers in 626 nets        1,869 buffers in 626 nets        1,869 buffers in 626 nets
violating setup endpoints at the start              1,288                            1,280                            1,280
setup repair: iterations, time                      stopped at 840                   1,564, 9.9 min                   2,972, about 42 min
setup at the end of setup repair, SS: WNS, TNS      -65.1 ps at the stop             -65.9 ps, -1,286.8 ps (135)      -64.3 ps, -547.6 ps (41)
hold repair: endpoints found, time                  not reached                      9,095, about 8 min               9,097, about 8 min
setup after repair, SS: WNS, TNS                    --                               -67.2 ps, -1,782.9 ps            -65.7 ps, -816.2 ps
setup after repair, FF: WNS                         --                               87.7 ps                          87.7 ps
hold after repair, SS and FF: WNS                   --                               13.1 and 8.5 ps                  13.1 and 8.7 ps
hold buffers in the database                        --                               7,769                            7,773
standard-cell area after repair                     --                               56,431 um2                       56,437 um2
repair part (before repair to after repair)         stopped                          24.5 min                         57.0 min
session time, peak memory                           84.0 min (stopped), 9.0 GB       31.6 min, 6.0 GB                 63.7 min, 6.0 GB
=================================================== ================================ ================================ ================================

cts-p6's figures are from its log and record (``cts-p6.rst``), and include its tree session.
The times of steps inside cts-p7a and cts-p7b are read from the line counts of their logs every 15 s, which the tool writes in blocks, so they hold to about a minute, except the setup repair of cts-p7a, whose two phases the debug messages timed (563.3 s and 27.7 s).
The number in brackets is the count of violating endpoints the resizer reported at the end of the setup repair.
Setup and hold after repair are the session's own per-corner worst and total negative slack (``sta::worst_slack`` and ``sta::total_negative_slack``) over all clocks.

Both repairs leave the same worst path, ``step`` to ``truncs[31]``, at -67.2 and -65.7 ps.
The bound costs 1.5 ps of worst slack and 966.7 ps of TNS at SS and saves about 32 minutes, and setup is repaired again on extracted parasitics by the ECO stage.
The repair part of cts-p7a stays within the 30 minutes aimed at for a session of limited time.

Hold repair ended with ``Unable to repair all hold checks within margin`` in both runs.
The worst hold at FF (8.5 ps on cts-p7a) is the scan hop from ``u_p1_report.truncs[26]`` to ``u_status_crossing.held_data[99]/SI``, whose wire takes 0.4 ps, and is below the 15 ps margin meant to cover the loss to extraction (up to 13.6 ps on route-p4-td3).
During the hold repair the worst hold stayed at -42.2 ps at ``u_ring_node.ring_out_data[39]/SI`` for about 6,000 of its 9,200 iterations, while endpoints inside the margin were repaired, before the last ones were fixed.

What did not run
----------------

* The committed flow with the bound (8cdae14) was not run through make.
  cts-p7a ran the same repair commands outside make, with debug messages that do not change the result (cts-p7a and cts-p7b agree to iteration 616), and cts-p7b ran the make rule of 2620803, without the bound.
* No repair with the TT scene was run on this tree, so how much of cts-p6's time the third scene took was not measured.
  The figures above compare runs on a shared machine.
* Bounds other than 600, and ``-repair_tns`` below 100%, were not tried.
* The clock-pin slews at TT after repair were not timed, since the repair session leaves TT out.
* The detailed placement after repair moved one cell by 85.7 um in both runs, and that cell was not identified.
* Nothing after the stage was run: no global route, no sign-off check and none of the project's own checks on either repaired database.
* The first commit of this change (2620803) said that ``-max_iterations`` did not shorten the setup repair, which cts-p7b disproved, and 8cdae14 corrects it.

Both repaired databases, their logs and the tree they started from are kept outside the repository.
