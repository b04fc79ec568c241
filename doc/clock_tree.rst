Clock tree
==========

UCIDMX has three clock ports, all on the north edge.
``clk`` and ``cfg_clk`` each pass a ``clock_mux`` (an ``AO22x2`` kit cell), which selects ``scan_clk`` while ``test_mode`` is high, so every register of the block shifts on ``scan_clk``.
The trees start at the mux outputs, the core clock and the ring clock.
Behind them the core clock feeds the 956 clock gates of the ``clock_gate`` wrapper and their clones.
The clock muxes stand at the north pins that feed them, where global placement puts them, so no port drives a long wire.
The clock-tree stage fixes them there, and the tree builder buffers the way from each mux to the root of its tree.
``flow/cts.tcl`` runs in two sessions, the make targets ``cts-tree`` and ``cts``.
The first builds the trees on the placed database and writes ``4_1_tree.odb``, and the second repairs timing on that database and writes ``4_cts.odb``.

Structure
---------

=========================== =====================================================================================
item                        choice
=========================== =====================================================================================
buffer                      ``BUFx12_ASAP7_75t_SL`` at every level, root included, and in every clock line
clock muxes                 fixed at the north pins; the stage fails if any step moves them
clock gates                 ``ICGx4``, each driving one cluster of at most 24 registers within 30 um, at its centre; larger gates are cloned
trees built                 the two mux outputs only (``-clk_nets``)
leaf clusters               at most 16 sinks within 30 um, for registers and for clock gates alike
buffer distance             80 um on long branches
non-default rules           none (``-apply_ndr none``)
dummy loads                 none (the tree builder finds no layout for its dummy inverters, CTS-0118)
wire estimate               M5 resistance and capacitance (``set_wire_rc -clock -layer M5``)
clock routing layers        M4 to M7
far sinks                   a clock line of its own for every group of core leaf buffers, and of core or ring registers, more than 40 um from their driver, and a ``BUFx4`` in front of a group left more than 12 ps early
gated branches              a ``BUFx4`` in front of a clock gate, per round, until its registers' median is within 12 ps of the free registers'
SRAM clock pins             taken off the tree before it is built, then one clock line per SRAM from a free-tree net without clock gates that gives the aimed arrival, with repeaters every 40 um at most and one beside the pin on any line longer than 10 um
port registers              a ``BUFx4`` in front of the leaf buffer or gate of every port register more than 25 ps before the registers' mean, per round
scan order                  regrouped after the tree so that consecutive registers of a chain share a clock net
lockup latches              clocked from the nearest leaf buffer of the launching register's tree, moved beside that register when the nearest is more than 40 um away
ring tree                   last of all, ``BUFx4`` buffers after the ring's clock mux until the ring's median ``scan_clk`` arrival at FF is within 12 ps of the core registers' mean
corners                     SS and FF for the tree and its repair, TT as well for the slew report
repair after the tree       slew and capacitance, then setup and hold at every corner
=========================== =====================================================================================

The platform estimates every clock wire at 51 ohm/um, while the tree routes on M4 to M7, where M5 has 19 ohm/um.
The stock figure overstates the insertion delay by about 40% and builds the tree for the wrong load, so the clock wires are estimated as M5.

One strong buffer type keeps the slew at every clock pin low at SS, where the tree is built to the 60 ps that sign-off allows at typical.
The buffers are SLVT, for which the sign-off command's notes on closing (section asap7) report about 13% less insertion delay than LVT in a ``BUFx12`` tree.
Small leaf clusters keep the leaf wires short, because the leaf wire, not the buffer, sets the slew at a register.

Non-default rules are left off because timing repair after the tree has stopped with ODB-0445 on ASAP7 when the tree's nets carried one.

The tree builder takes the clock pins of the gates as macro sinks and builds a tree of its own for them, beside the register tree and from the same mux.
Left to its defaults it clustered the gates in fours over up to 168 um, and on cts-p4 a gate-tree leaf net spanned 174.9 um.
The gates are therefore clustered with the registers' bounds.

Clock muxes
-----------

On cts-p4 the tree builder moved both clock muxes from the north pins onto the root buffers of their trees, so ``clk`` drove 122 um of wire from its pin into a repair buffer with 112 ps of slew, and ``scan_clk`` 217 um through another.
The stage now sets both muxes ``FIRM`` before the tree is built and compares their places with those of the placed database after every step that can move a cell, and it stops if one has moved.
The tree builder then drives the way from the mux to the tree's root through its own buffers.

Far sinks
---------

The register tree ends in leaf buffers that stand at the centres of their clusters, and some clusters lie where the tree's last branch does not reach.
On cts-p4, 102 leaf buffers stood more than 40 um from the driver of their input net, in the pockets under the north edge between the slot-buffer banks and in the south-west corner.
Their 1,538 registers were clocked late (median 522.0 ps at SS against 491.6 ps for all free registers), and the latest 1% of the core's registers lay almost all in those places, with 114 to 198 ps of slew at the leaf inputs.
After the tree, such leaves are collected, up to four within 20 um of each other share a line, and each line is built as for an SRAM, aimed at the median input arrival of all leaf buffers.
A net of the tree feeds at most two lines: on trial cts-p5a, with a line for each leaf and no bound, 21 lines took the trunk net between the core's mux and the tree's root, and every register came 23 ps later.
Buffers that lose their last load, such as the tree's own long-wire repairs in the south-west corner, are removed.

On cts-p5 the lines came out early, and one from the register tree's root net clocked the leaves of a north pocket at about 350 ps against a median of 446.7 ps, which set the worst setup path after repair.
Each group is therefore measured once its line is in, and while the earliest leaf of a group lies more than 12 ps before the aim, a ``BUFx4`` goes in front of the group's leaves (six rounds at most).

The tree builder also hangs a few registers directly on branch nets, and on cts-p5b four of them stood 51 to 84 um from their driver (``u_p1_report.truncs[4]`` in channel 1's pocket), with four registers of the ring's tree 41 to 44 um from their leaf buffer.
The rule therefore covers every register as well: registers of either tree more than 40 um from their driver are grouped as the leaves are, and each group gets a line from a branch net of its own tree, aimed at that tree's median register arrival.
The ring's leaf buffers keep their nets, because the line estimate was fitted on the core's tree only.
After the lockup latches are clocked (section Scan order), the stage lists every register, latch and gate still more than 40 um from its driver, and on cts-p6 it found none.

Clock gates
-----------

Of the 956 clock gates, 791 clock fewer than 32 registers, among them 512 accumulator gates of part-1 recovery with 8 registers each, while the largest clock 798 (the ingress allocation entries) and 2,320 registers (the part-2 decoder's state).
Up to pass-2 the tree builder gave every gate a tree of its own, a root buffer and two leaf buffers even for 8 registers, and then balanced the rest of the tree to the deepest gated branch with chains of delay buffers near the root.
On tree p2c every register path carried 6 to 9 such buffers, and the free registers' median arrival was 743 ps at SS.
A first trial of a new structure (run cts-t1) let the small gates drive their registers directly and built trees only below the large ones, which brought the free registers' median to 527 ps but left the large gates' registers up to 227 ps later, with 199.8 ps of clock slew at TT below one of them.
Clocking those gates earlier by lines from early nets (run cts-t3) took the same time from their enables, whose setup at the gate already missed by up to 263 ps, and could not reach its aim for the largest gates (review findings CK-1 and CK-2).

Every gate therefore drives its registers itself.
The stage splits each gate's registers into clusters of at most 24 registers within 30 um (halving the larger side of the cluster's box until both bounds hold), gives the gate the first cluster and a clone for each further one, and places each gate and clone at its cluster's centre.
A clone takes the gate's clock, enable and test enable, so it is the same gate as far as the registers can tell, and the enable net is buffered by the repair after the tree.
All gates and clones are ``ICGx4``, which keeps a cluster's clock-pin slew under the 60 ps of sign-off with margin (37.7 ps at TT on cts-t1's direct gates, against 51.2 ps for an ``ICGx2``).
The tree builder then gets only the two mux outputs (``-clk_nets``), and every gate and clone is a sink of the core tree, one gate delay above its registers, as a leaf buffer is above the free registers.

Early gated branches
--------------------

A gate's registers can still lie early against the free tree.
After the tree, the stage measures each gate's registers, and in each round puts one ``BUFx4`` in front of the clock pin of every gate whose registers' median arrival lies more than 12 ps before the free registers' median.
A buffer there delays the whole branch and nothing else, and gives the gate's enable more time.
Hold repair would otherwise put buffers on the scan hops between neighbouring registers of different branches (24,098 in cts-a6).

Ring tree
---------

In shift mode ``scan_clk`` drives both trees through their clock muxes.
The ring's tree has 315 registers and four levels, and cts-a6 clocked them 550 ps before the core's; the functional paths between the ring and the core's crossings then missed hold by up to 235 ps at FF in that mode, and a chain hop from the ring to the core needed its lockup latch.
In functional mode ``cfg_clk`` is asynchronous to ``clk`` and the ring's port budgets follow its own tree, so a later ring tree costs nothing there.
The stage therefore puts ``BUFx4`` buffers between the ring's clock mux and its tree until the ring's median arrival is within 12 ps of the core's: 18 buffers on place-a-6, from 295.7 to 752.3 ps (run cts-a7, both corners loaded, late arrival), and 14 on pass-2's placement with the new gate structure, from 176.9 to 532.3 ps (run cts-t1).
Up to cts-p5b the ring was balanced at SS against the free registers' median, before the SRAM lines, the port-register delays and the scan order, and at the end of cts-p5 its median lay 34 ps (TT) and 43 ps (FF) before the core's.
Hold in shift mode is judged at FF, so the ring is now balanced last of all, on its median ``scan_clk`` arrival at FF against the mean of all core registers at FF.
On cts-p6, 13 buffers took the ring's median from 109.6 to 295.8 ps against a core mean of 296.8 ps, and at SS the ring then lies about 50 ps after the core, which costs nothing in functional mode.

SRAM clock pins
---------------

The tree builder puts macros on a tree of their own, and the sign-off command's notes on closing (section asap7) report SRAMs clocked up to 150 ps before the registers that exchange data with them, which turns into hold buffers on every SRAM input.
The 13 SRAM clock pins are therefore disconnected before the tree is built.
Afterwards each SRAM gets a clock buffer of its own, driven by a net of the free tree, never one behind a clock gate, and placed beside that net's driver, so that it drives the wire to the pin alone.
The net is chosen by its arrival: the one whose driver's arrival plus the line's estimated delay comes nearest the mean arrival of all registers less 30 ps.
The lead gives the reads (329 ps from clock to data at SS with the SDCs' SRAM derate) a little more of the cycle, and stays inside the clock-arrival check's bound of 50 ps from the registers' mean.
The first delay figures, 25 ps for the buffer and 1 ps for each micrometre, were measured on a first try of cts-a7, which took the buffer and wire as 30 ps and missed the aim by up to 138 ps; with them the 13 pins landed between 719.5 and 735.8 ps against an aim of 731.2 ps.
A line longer than 40 um is cut by further repeaters on the straight line from the driver to the pin, because a wire's share of the slew grows with the square of its length: on cts-a7 the channel memory's single buffer drove 121 um, and its pin had the design's worst clock slew, 253.4 ps at SS against the 60 ps that sign-off allows at typical.
The last repeater of an SRAM's line stands beside the pin, and the others share the way to it evenly.
A line shorter than 40 um also gets a repeater beside the pin once it is longer than 10 um: on cts-p5b path memory 0's single buffer drove 36.3 um into its pin with 69.3 ps of slew at SS, and banks 2 and 3 saw 58.0 and 56.8 ps at TT over about 32 um.
An SRAM line starts on a free-tree net that drives no clock gate, because a line's buffer on a gate's net would make that gate later after its branch was balanced, and a net feeds at most two lines over all steps of the stage.
A bank's clock pin lies in the pocket under the north edge, at the top of a channel that has no rows below the pocket.
A line to it runs straight to the channel's mouth, with a repeater there, and on through the channel to a repeater in the pocket beside the pin.
Up to pass-4 the repeaters that fell in a channel were moved to its nearer end, so that a bank's last repeater often stood at the mouth: bank 3's drove 96.7 um into its pin, with 192.1 ps of slew at SS, and banks 0 to 2 saw 109 to 124 ps.
A repeater elsewhere that falls in a channel still stands at the channel's nearer end.
From pass-2 to cts-p5 a repeated line was estimated as 45.4 ps, 21.2 ps a repeater and 0.37 ps a micrometre, a least-squares line through the 13 arrivals of tree p2b of pass-2, whose repeated lines the single-wire figures had put 17 to 49 ps too late.
With it, tree p2c clocked the 13 pins between 706.1 and 728.9 ps against an aim of 713.0 ps, four of them through two repeaters (``runs/pass-2.rst``).
That fit was made for LVT ``BUFx12`` lines, and the SLVT lines of cts-p5 arrived a median 20.9 ps and up to 75.7 ps before it.
Every line, with or without repeaters, is now estimated as 38.4 ps, 19.5 ps a repeater and 0.235 ps a micrometre, a least-squares fit to the 61 lines of cts-p5 (13 SRAMs and 48 far-leaf groups), which it meets within -10.5 to +21.5 ps (6.5 ps rms).
Taking only nets within 40 to 45 um of the pin instead left slot-buffer banks 2 and 3 on late nets (830 ps), since no early net lies near them.
The earlier rule, one buffer beside the leaf buffer nearest to the pin, left the SRAMs at the arrival of whichever leaf was nearest: on cts-a6 map 2's SRAM was clocked at 784.3 ps and the register that takes its read at 593.9 ps.

Port registers
--------------

The sign-off's clocks check holds the registers on port paths of ``clk`` to within 50 ps of each other.
On cts-p4 they spread over 61.2 ps (mid arrival at SS), the earliest being free registers on short paths near the root and the latest a clone of a gate in the ingress.
After the SRAM lines, the stage finds these registers as the clock-arrival check does, by walking from each data port through combinational cells, and takes their mid arrival at SS against the mean of all registers of ``clk``.
In each round a ``BUFx4`` goes in front of the leaf buffer or the gate that clocks a port register more than 25 ps before that mean, which delays its whole leaf, and the rounds end when none is left (four at most).
A port register more than 25 ps after the mean is only reported.

Scan order
----------

The chains are stitched by place after global placement, before any tree exists, so a hop runs between neighbouring registers that need not share a leaf.
The skew between two leaves then has to be covered by hold buffers on the hop: hold repair added 20,924 buffers on tree p2c, most of them on scan hops.
After the tree, the stage walks each chain from its ``scan_in`` port and regroups the registers of each run between lockup latches, so that registers on one clock net follow each other, the groups in the order of their mean place along the old chain.
Each lockup latch is then clocked from the launching register's tree (core or ring), by the leaf buffer nearest to the latch.
Up to cts-p5b a latch took the leaf net of the register that launched into it after the regrouping, wherever that leaf lay, and on cts-p5 five latches saw 61.1 to 96.0 ps of clock slew at TT, one of them 109.5 um from its leaf buffer.
Where a ring register launches into the core, the ring's nearest leaf can lie 90 um from the latch, which stands at the capturing register, so such a latch is moved beside its launching register first.
On cts-p6 one latch was moved, and the 104 latches saw 11.7 to 18.5 ps of clock slew at TT.
A hop crosses between clock nets only from one group to the next: 11,602 hops against 34,405 before on run cts-t1.
Chains keep their ports, their lockup latches and their lengths, and the scan-enable buffers stay where they are.
Where repair had buffered a ``QN`` net, the next scan input is joined to the ``QN`` net directly, and a buffer left without loads is removed.

Timing after the tree
---------------------

The port budgets count from the registers' mean clock arrival, so the repair session reads the flow constraints with the tree marked as built (``::clock_tree_built`` set).
Slew and capacitance are repaired first, with margins of 20%, because the moved clock gates and the tree leave long nets to gate enables: on tree p2c an ``OAI21x1`` drove 240 um of wire to a clock gate of the ingress descriptors with 677 ps of slew, on the worst setup path.
Setup is then repaired with a margin of 10 ps and hold with a margin of 15 ps, at SS and FF together.
The hold margin covers the difference between placement estimates and extracted wires at FF, which the ECO stage measures on the worst 1000 hold endpoints. On the routed database of route-p4-td3 extraction took at most 13.6 ps from an endpoint's hold slack, more than 2.4 ps at 5% of them and 0.1 ps at the median (against the global route's estimate: 23.0, 5.9 and 0.6 ps). The 4 to 6 ps that hold loses when the block is timed flat at the top, which the sign-off command's notes on closing (section asap7) report, is left to the ECO stage's hold margin of 5 ps on extracted wires.

``test_mode`` is free in the flow constraints, so the timer infers a clock-gating check at each clock mux, whose hold side is missed by several nanoseconds and would be repaired with a long chain of buffers on ``test_mode``.
``test_mode`` is static while any clock runs, and each mode's constraints hold it by case analysis, so the flow sets a false path from ``test_mode`` in its own sessions.
This exception is in the flow scripts, not in a constraints file, and it is never seen by sign-off.

In shift mode the ring tree and the core tree both carry ``scan_clk``; with the ring tree delayed to the core's (section Ring tree) a chain hop between them is an ordinary hop, and the lockup latches stay as a margin.

Repair session
--------------

The repair reads ``4_1_tree.odb`` in a session of its own, so a repair that is stopped, fails or is retuned starts again from the tree without rebuilding it.
Make records the inputs of each session, so a new value of ``CTS_SETUP_ITERATIONS`` reruns the repair alone, while an edit of ``flow/cts.tcl`` reruns both.

The repair session times SS and FF only.
Repair does not change the clock nets, and on cts-p7a and cts-p7b the registers' arrivals after repair were those of the tree at both corners, so the clock-pin slews at TT are taken from the tree session's report.
The third scene also slows the repair: with it, cts-p6 had reached setup iteration 840 at most 31 minutes after writing the tree, and without it cts-p7b, whose repair is otherwise the same, reached that iteration about 9 minutes into its setup repair, on a machine shared with other runs in both cases.

The setup repair takes the violating endpoints worst first and works on each until it stops gaining, which on cts-p6's tree took 2,972 iterations and about 42 minutes (cts-p7b).
Once it has run as many iterations as ``-max_iterations`` gives, it takes each endpoint left for a single pass, and with a bound of 600 the setup repair of cts-p7a ended after 1,564 iterations in 9.9 minutes.
The bound left the worst slack at SS at -67.2 ps against -65.7 ps and TNS at -1,782.9 ps against -816.2 ps, after hold repair in both runs, and setup is repaired again by the ECO stage.
The whole session took 31.6 minutes and 6.0 GB on cts-p7a, against 63.7 minutes on cts-p7b.
Hold repair took about 8 minutes in both and stopped short of its margin, at 13.1 ps at SS and 8.5 ps at FF with 7,769 hold buffers on cts-p7a.

The repair neither moves registers nor restructures logic, so a path whose register lies far from its logic must be mended in the RTL.
The part-1 report's three status counters are such a case: each has its own step register with its condition folded in, and each steps by bytes, a register beside each byte holding whether the byte is all ones, so that no carry runs through more than one byte in a cycle.

Checks
------

``scripts/clock_arrival.tcl`` reads the final database with its extracted parasitics, one corner a session (SS, TT, FF), and prints for ``clk`` and ``cfg_clk`` the insertion delay and skew over all registers and over the registers on port paths.
Given a placed database without parasitics, it estimates the clock wires as M5, as the flow does.
It fails when an SRAM clock pin lies further from the registers' mean arrival than 5% of the period or 30 ps, whichever is larger, or when a register has no propagated arrival.
The port-register skew itself is judged by sign-off and only printed here.

The stage itself reports each clock's registers one corner at a time at SS, TT and FF (minimum, 1st percentile, median, 99th percentile and maximum of the late arrival, and the earliest early arrival), because a report of all corners together pairs the FF minimum with the SS maximum.
Each arrival is taken with the register's own clock, since every register also sees ``scan_clk`` through its clock mux.
The TT corner is timed in the tree session for these reports only, and it must be defined before any parasitics are set, because a scene added later stops the parasitics estimate with an assertion.
It is costly: with it the tree of cts-p6 took 53 minutes against about 33 for cts-p5b (``runs/cts-p6.rst``), and the repair session leaves it out.
At the end of each session the stage also prints each SRAM's arrival against the registers' mean, the medians of ring and core on ``scan_clk`` at FF, and the delay and hold buffers in the database.
The tree session adds the clock-pin slew at TT of every sink (registers, latches, gates and SRAMs), with the worst ten and the count over the 60 ps of sign-off, and the lockup latches' slews.

Figures
-------

The figures below are arrivals at SS from placement estimates with the clock wires as M5, not sign-off figures, except route-a6's, which are from its finish stage's report on extracted parasitics.

================= ====================================== ================== ==================== ==========================================
tree              structure                              registers (SS), ps SRAM clock pins      source
================= ====================================== ================== ==================== ==========================================
cts-a6 (route-a6) tree below every gate, level balancing 335.8 to 923.7     up to +121.3 ps late routed, finish report; clock-arrival check
cts-a1            as cts-a6, placement of place-a-1      598 to 708 (5-95%) +196.1 ps late       ``runs/cts-a1.rst``
p2c               as cts-a6, delay chains on every path  698 to 939         706.1 to 728.9 ps    ``runs/pass-2.rst``
cts-t4            gates cloned, direct drive, no chains  477 to 525 (5-95%) 480 to 513 ps        ``runs/pass-3.rst``, tree only
cts-p3b           this flow, revision B                  449 to 508 (5-95%) 465.8 to 493.2 ps    ``runs/pass-3.rst``, after repair
cts-p4            as cts-p3b, revision A                 465 to 558 (1-99%) 464.9 to 510.2 ps    ``runs/cts-p5.rst``, after repair
cts-p5            this flow, revision A                  403 to 479 (1-99%) 393.7 to 434.8 ps    ``runs/cts-p5.rst``, before repair
cts-p5b           as cts-p5, lines fitted to SLVT        412 to 476 (1-99%) 406.5 to 433.2 ps    ``runs/cts-p5.rst``, after repair
cts-p6            this flow, revision A                  412 to 476 (1-99%) 411.1 to 433.2 ps    ``runs/cts-p6.rst``, before repair
================= ====================================== ================== ==================== ==========================================

The structure described above is that of cts-p6, and cts-p5 and cts-p5b differ from it as ``runs/cts-p6.rst`` describes; cts-t4 to cts-p4 had LVT buffers, the gates clustered in fours, the muxes moved onto the roots and no far-leaf lines.
Runs cts-p3 and cts-p3b took 59.6 and 54.0 minutes with repair, against 2 h 10 min for p2c, and left 6,980 and about 1,080 hold buffers against 20,924 (``runs/pass-3.rst``).
