UCIDMX integration
==================

UCIDMX is the speculative CSI part-2 demultiplexer of one uplink pipeline, and the chip holds one instance for each of its eight pipelines.
It takes the demapper's LLRs for a PUSCH allocation, decodes CSI part 1 and meanwhile stores every other LLR, and then sends the stored LLRs out as two dense 16-LLR streams, CSI part 2 and UL-SCH, beside a part-1 report.
It is delivered as one hardened block, ``ucidmx``, in ASAP7 with a 1.0 GHz core clock, 13 SRAM macros and an L-shaped outline.

The demapper abuts the west edge.
The part-2 and UL-SCH streams leave on the south edge toward the decoders, and the part-1 report leaves on the east edge toward the control cluster.
The register ring, the clocks, the resets and the test ports are on the north edge.
The north-east notch belongs to the channel estimator.
Revision B is the same netlist in an outline that gives a full-height strip of the east edge to the HARQ soft-combining buffer of the B0 stepping.

The block is not signed off.
The current flow has routed the RTL before the current one to 3 router violations (run route-m3), and the current RTL is placed and not yet routed.
Figures below name the run that produced them, and figures that no run has produced yet are stated as not measured.
Ports, formats and registers are defined in the UCIDMX interface document, which these notes do not repeat.

Outline
-------

The core box and the notch are given in core coordinates, in micrometres.
The die is the core with a margin of 2.16 um on every side, the two sides of the notch included.
The core's origin therefore lies at (2.16, 2.16) in die coordinates.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - quantity
     - revision A
     - revision B
   * - core box, width x height
     - 447.120 x 298.080 um
     - 382.320 x 298.080 um
   * - notch, width x height
     - 178.848 x 149.040 um
     - 114.048 x 149.040 um
   * - notch corner, core coordinates
     - x 268.272, y 149.040
     - x 268.272, y 149.040
   * - notch corner, die coordinates
     - x 272.592, y 153.360
     - x 272.592, y 153.360
   * - die bounding box
     - 451.440 x 302.400 um, 136,515 um\ :sup:`2`
     - 386.640 x 302.400 um, 116,920 um\ :sup:`2`
   * - die area of the L
     - 109,860 um\ :sup:`2`
     - 99,922 um\ :sup:`2`
   * - core area of the L
     - 106,622 um\ :sup:`2`
     - 96,964 um\ :sup:`2`
   * - cells, taps and macros in the core L
     - 50.23% (run stitch-b-1)
     - 55.22% (run stitch-b-1)

Revision B is revision A less a strip 64.800 um wide off the east edge.
Because the notch already spans the north half of the box, only the south arm becomes shorter, and revision B is still an L with a narrower notch.
The outline was derived at RTL freeze from the measured areas (UCIDMX specification, section Outline) and is now fixed with the chip.
The floorplan check fails when the drawn outline differs from these numbers.

The notch holds no cell, pin, wire or supply strap of the block.
The two revisions differ only by the strip and by the position of the east pins, because all macros and all north, west and south pins lie inside revision B's outline.
LEF gives a block a rectangular ``SIZE``. The abstract's size is therefore the bounding box, and the notch shows only as a corner without obstructions.
The top floorplan must therefore allow the channel estimator to overlap the block's bounding box in the notch.

Pins
----

The block has 706 signal pins and the supply pins ``VDD`` and ``VSS``.
Each pin is a 0.3 um deep shape on a routing track at the die edge.
The pins of an edge alternate between its two layers and are spread evenly over their interface's span, in the order of their names.
The spans below are the pin centres in die coordinates, as the pin comparison of run stitch-b-1 read them.

.. list-table::
   :header-rows: 1
   :widths: 26 7 8 10 21 10 18

   * - ports
     - pins
     - edge
     - layers
     - span (um)
     - clock
     - budget
   * - ``in_llr_*``
     - 131
     - west
     - M4, M6
     - y 7.548 to 104.076
     - ``clk``
     - 400 ps
   * - ``in_desc_*``
     - 67
     - west
     - M4, M6
     - y 104.848 to 153.872
     - ``clk``
     - 400 ps
   * - ``p2_*``
     - 148
     - south
     - M5, M7
     - x 158.556 to 211.728
     - ``clk``
     - 450 ps
   * - ``sch_*``
     - 148
     - south
     - M5, M7
     - x 212.076 to 265.232
     - ``clk``
     - 450 ps
   * - ``rpt_*``
     - 73
     - east
     - M4, M6
     - y 8.124 to 145.260
     - ``clk``
     - 500 ps
   * - ``ring_in_*``, ``ring_out_*``
     - 100
     - north
     - M5, M7
     - x 147.468 to 160.528
     - ``cfg_clk``
     - 2 ns
   * - ``clk``, ``rst_n``, ``cfg_clk``, ``cfg_rst_n``, ``scan_clk``, ``test_mode``, ``scan_en``
     - 7
     - north
     - M5, M7
     - x 160.668 to 161.484
     - --
     - see Clocks and Resets
   * - ``scan_in``, ``scan_out``
     - 32
     - north
     - M5, M7
     - x 161.616 to 165.708
     - ``scan_clk``
     - 2 ns in shift mode

The east pins lie at x 451.290 in revision A and at x 386.490 in revision B.
The west pins lie at x 0.150, the south pins at y 0.150 and the north pins at y 302.250 in both revisions.

The budget of an interface is its maximum input delay and its maximum output delay, with a minimum of 0 for both, in functional mode.
Because it counts from the mean clock arrival at the block's registers and not from the clock port, the top must read it together with the block's insertion delay (see Clocks).
In functional mode ``scan_out`` is timed at 500 ps on ``clk``, and each ``scan_in`` at 500 ps on the clock of the registers that it reaches, which is ``cfg_clk`` for a chain that starts on a ring register and ``clk`` for the others.
In shift mode all ports get 2 ns of the 10 ns ``scan_clk`` cycle.
Each input is assumed to be driven by a ``BUFx4_ASAP7_75t_L``, and each output to see 3 fF, which is one ``BUFx4`` input and about 15 um of wire across the abutment.

Revision B pins
~~~~~~~~~~~~~~~

Revision B keeps every north, west and south pin in the same shape, position and layer as revision A.
Its east pins are only required to keep their order, which is how the sign-off configuration of revision B freezes them (ports, pins and pin order against revision A's final database, with ``rpt_*`` excepted).
As built, the east pins also keep their positions along the edge and move west with it by the strip's 64.800 um.

``make pin-compare`` writes the comparison to ``build/ucidmx-b/pin_compare.csv``, one row a pin with its edge, layer, centre and place in the order along the edge in each revision, and fails on any pin that breaks the rules above.
By default it compares the floorplan databases, where the pins are placed.
``make own-checks-b``, which ``make signoff-b`` runs, compares the final databases, and that table is the one for the hand-off.
Supply pins are not compared, because the grid follows each outline.

The table below summarizes the comparison that run stitch-b-1 wrote from the stitched databases of both revisions (flow of commit d70937a).
It passed, and the same check on the floorplan databases of that build passed with the same counts.

======= ====== ==== ======================================================================
edge    layer  pins revision B against revision A
======= ====== ==== ======================================================================
north   M5     70   same shape, position and layer
north   M7     69   same shape, position and layer
west    M4     99   same shape, position and layer
west    M6     99   same shape, position and layer
south   M5     148  same shape, position and layer
south   M7     148  same shape, position and layer
east    M4     37   64.800 um further west, same y, same layer, same order
east    M6     36   64.800 um further west, same y, same layer, same order
======= ====== ==== ======================================================================

Neither revision has a final database yet, so the hand-off table of the final databases has not been written.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 22 46 16

   * - clock
     - period
     - relation
     - mode
   * - ``clk``
     - 1.0 ns (1.0 GHz)
     - core clock
     - func
   * - ``cfg_clk``
     - 4.0 ns (250 MHz)
     - register ring, asynchronous to ``clk``
     - func
   * - ``scan_clk``
     - 10.0 ns (100 MHz)
     - shift clock, selected while ``test_mode`` is high
     - shift

All three clocks have an uncertainty of 30 ps for setup and 8 ps for hold.
On-chip variation is 5% early and late on cells and nets. The SRAM cells, whose models have a single typical view that all corners read, are derated by 1.51 late and 0.71 early: the kit's own ratios of its LVT cells between the corners and the typical one, with the 5% on top (``constraints/func.sdc``, ``scripts/corner_ratios.py``).

``clk`` and ``cfg_clk`` each pass a ``clock_mux``, an ``AO22x2`` kit cell placed at the north pins, which selects ``scan_clk`` while ``test_mode`` is high.
The mux is a plain AND-OR without glitch protection.
``test_mode`` must therefore be held as a static strap and changed only while all clocks are stopped, as the constraints assume.
In functional mode ``test_mode`` and ``scan_en`` are held low.
In shift mode ``test_mode`` is held high and ``scan_en`` is left free, and all registers of the block run on ``scan_clk``.

Each crossing between ``clk`` and ``cfg_clk`` lands on a two-flop synchronizer or on data that a handshake holds steady, and the block's constraints bound these paths.
At the top the two clocks can therefore be treated as asynchronous.
They must run at their rated 1.0 GHz and 250 MHz, in any phase relation, and other frequencies are not specified, because the crossings and the reset lengths rely on ``clk`` being the faster clock.

Behind its mux the core tree feeds the 956 clock gates and their clones, each an ``ICGx4`` that drives a cluster of at most 24 registers within 30 um.
The ring's tree is delayed after its mux until its median arrival lies within 12 ps of the core's, which matters only in shift mode, where ``scan_clk`` drives both trees.
The insertion delay of this clock structure is measured on revision A's routed and extracted database (run fin-6) by the clock-arrival check.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - run
     - database
     - insertion delay
   * - cts-t4, current structure
     - tree only, on the placement of place-p2, before timing repair, SS, wires estimated from placement
     - core registers 467 to 542 ps (1st to 99th percentile, mean 502 ps), ring registers 508 to 548 ps, SRAM clock pins 480 to 513 ps
   * - route-a6, earlier structure with a tree below every clock gate
     - routed, extracted parasitics, SS, clock-arrival check
     - ``clk`` registers 578.5 to 867.1 ps (mean 673.6 ps), port registers 671.2 ps on average
   * - fin-6, current structure
     - revision A routed, extracted parasitics, SS, clock-arrival check (``make clock-arrival``)
     - ``clk``'s 43,998 registers 362.5 to 465.3 ps (mean 415.1 ps), its 1,943 port registers at most 38.4 ps from that mean, the 13 SRAM clock pins 10.8 to 44.2 ps before it; ``cfg_clk``'s 240 registers 439.6 to 470.1 ps

The check passes at SS, TT and FF on both revisions' routed databases (runs own-6, own-6b); revision B's figures are in its log and not listed here.
The timing models carry the smallest and largest clock-tree delay as arcs of ``clk`` and ``cfg_clk``, so the top must propagate its clocks into them.

Resets
------

Both resets are active low and asynchronous at the ports.
Each is synchronized to its clock by two flip-flops for assertion as well as release, and the core reset is then registered once more beside each unit.
While ``test_mode`` is high the synchronizers are bypassed and both resets act directly.

.. list-table::
   :header-rows: 1
   :widths: 12 10 20 20 16 22

   * - reset
     - clock
     - takes effect at
     - ends at
     - minimum length
     - outputs held low
   * - ``rst_n``
     - ``clk``
     - the third rising edge at which it is seen low
     - the third rising edge at which it is seen high
     - 8 ``clk`` cycles, with ``clk`` running
     - ``in_llr_ready``, ``in_desc_ready``, ``p2_valid``, ``sch_valid``, ``rpt_valid``
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - the second rising edge at which it is seen low
     - the second rising edge at which it is seen high
     - 8 ``cfg_clk`` cycles, with ``cfg_clk`` running
     - ``ring_in_ready``, ``ring_out_valid``

Nothing is accepted or offered in the cycle in which a domain's synchronized reset is asserted.
A transfer completed on a port before the reset takes effect belongs to the state that the reset clears.
The constraints bound each reset port to its first synchronizer stage by 1,000 ps, ignoring clock latency, and do not check hold there.

Either reset can be applied alone.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - reset
     - clears
     - goes on working
   * - ``rst_n`` alone
     - every allocation, descriptor and LLR in the core, the slot buffer's pointers, the counters and the sticky error bits, and all transfers in progress
     - the register ring. The status registers keep their last sample until the core sends a new one. After the reset ends, ``in_desc_ready`` stays low for up to 12 ``clk`` plus 6 ``cfg_clk`` cycles while the core's copy of CTRL.enable is restored by the handshake.
   * - ``cfg_rst_n`` alone
     - CTRL (to its reset value, ``enable`` set), SCRATCH, the status samples and any packet held in the ring node, which is lost
     - the core and its traffic. The core applies the reset value of ``enable`` once the handshake delivers it.

``cfg_rst_n`` also passes a synchronizer on ``clk``, which clears the core's side of the status handshake.
A ring reset while ``clk`` is stopped is neither specified nor tested, because the minimum length is given in ``cfg_clk`` cycles only and the testbench runs all clocks freely.

Starting an allocation
----------------------

Software sends a descriptor of 24 beats of 64 bits on ``in_desc_`` and then the allocation's LLRs on ``in_llr_``.
The LLRs are accepted only after the descriptor has been received completely, and ingress may then hold ``in_llr_ready`` low for up to 16 ``clk`` cycles after the descriptor's last beat while it prepares the placement of the allocation.
A descriptor whose last beat is accepted at least 16 cycles before the allocation's first LLR is offered therefore costs no cycle, and a descriptor sent while the previous allocation's LLRs still arrive is prepared in that time.
Up to four allocations can have their part 1 not yet decoded, and at most three of them can have LLRs still to arrive, so the LLRs of an accepted descriptor must not be held back until a later descriptor is accepted.
Ingress sustains 16 LLRs a cycle for allocations of about 34 beats or more, and accepts shorter ones at about one every 33 cycles.
Apart from the preparation window it holds ``in_llr_ready`` low only for the reasons, and for the times, that the interface document gives (section Timing at the ports).

The report of a 512-bit part 1 with a 53-bit payload comes 2,148 cycles after its last part-1 LLR for the code that the reference model builds (bench run ``test=sizes``), when the decoder is idle, the beat does not wait in ingress's input queue, and fewer than eight older allocations still have packets to send (UCIDMX specification, section Decode latency).
The count depends on the number of even positions among the code's most reliable ones, so the code that TS 38.212 builds has its own count.
The first ``p2_`` beat is offered at most 8 cycles after the report only when ``p2_ready`` is high, the first 16 part-2 LLRs of the chosen candidate lie in its first part-2 word and the word after it, and the earlier packets have ended and those words' LLRs have been accepted at least 12 cycles before the report (interface document, section Timing at the ports).
A first beat that needs a later word has no stated bound, because the cycles that each such word adds depend on the other traffic in the block.

Power
-----

The block has one supply domain, ``VDD`` and ``VSS``.
Its supply pins are its M9 straps, which the abstract gives as pin shapes, 83 of each net in revision A (run signoff-a6).
Revision B has fewer, since the strip takes its straps with it, and their count has not been read.

======== ========== ======== ======== ==============================================================
layer    direction  width    pitch    extent
======== ========== ======== ======== ==============================================================
M1, M2   horizontal 0.018 um 0.54 um  rails along the rows
M8       horizontal 1.0 um   8.64 um  over the macros only, tying their M9 straps together
M9       vertical   1.0 um   5.4 um   a ``VDD`` and ``VSS`` pair every 5.4 um over the whole L
======== ========== ======== ======== ==============================================================

The rails and the SRAMs' M4 supply bars rise to M9 through via stacks two cuts wide.
M3 to M7 carry only the pads of these stacks.
The M9 straps run the full height of the core in the west part of the L, and east of the notch's west edge they end just below the notch, which no strap enters (abstract of run handoff-p2c).

The specification's limit is a static drop of 3% on each rail, with 2.0 mW for each 256x256 SRAM, 1.2 mW for each 256x128 and 0.5 mW for each smaller one.
Sign-off measures it with the supply held ideal at the block's M9 pins.
The 3% is therefore the block's own share, and the drop of the chip's grid up to those pins comes on top of it.
No figure is set here for the chip's total drop or for its grid's share of it.

On the current two-column grid the sign-off's ``ir`` check passed with the workload's 113.5 mW at TT, at 1.00% on ``VDD`` and 0.74% on ``VSS``, both worst at the decoder's path memories (run signoff-ir-p4, on pass-4's routed database).
The check reports that the memories' share of the power comes only from their Liberty models, so its figures are estimates.
That route was not clean (22,693 router violations around the L's inner corner, away from the worst drops), and the grid has not changed since.

The abstract obstructs every layer up to ``Pad`` over the whole L, and the M9 straps end at the core edge, 2.16 um inside the die edge.
How the chip's grid connects to the straps has therefore not been settled, and no top-level tool has tried it.

Scan
----

Every flip-flop except those of the reset synchronizers and of ``sync_2ff`` is replaced by a scan flip-flop (``SDFHx1``), whose scan enable is ``scan_en``.
Because ``scan_en`` is also the test enable of every clock gate, the gated registers shift as well.
The flow stitches 16 chains after global placement, each running down and back up a vertical band, so that each chain starts at ``scan_in`` and ends at ``scan_out`` on the north edge.
``SDFHx1`` has only an inverting output.
A chain may therefore invert, and the pattern generator must take the inversion from the netlist.

To shift, the tester sets ``test_mode`` high with all clocks stopped, holds ``scan_en`` high and clocks ``scan_clk`` at up to 100 MHz.
The shift constraints assume that the tester drives and strobes the scan ports within the first 2 ns of the 10 ns cycle and holds the functional ports steady.
Capture with ``scan_en`` low also runs on ``scan_clk`` and is timed in the same mode, and no at-speed capture mode is constrained.

A lockup latch (``DLLx1``) sits on each chain hop between the ring's tree and the core's tree, clocked like the launching register.
Each revision stitches its chains by its placement, and the chains of revision B differ from those of revision A.
Test patterns must be generated for each revision from its netlist.

================================== ====================================== ============== ==================
database                           chain lengths                          lockup latches run
================================== ====================================== ============== ==================
revision A, stitched               16 chains of 2,760 to 2,761 flops      88             stitch-b-1
revision B, stitched               16 chains of 2,760 to 2,761 flops      101            stitch-b-1
route-a6, routed (earlier flow)    16 chains of 2,760 to 2,761 flops      151            place-a-6, signoff-a6
================================== ====================================== ============== ==================

Each of these databases holds 44,169 scan flip-flops, with 14 synchronizer flip-flops outside the chains.
The project's scan shift check passed on route-a6, with 3,223 bits compared through all 16 chains (run signoff-a6).
The chains of the current flow have not yet been checked on a routed database, and shift-mode hold is not yet met (see Open items).

Hand-off views
--------------

``make handoff`` writes the views of revision A into ``build/ucidmx/handoff`` from the final database and checks each against its source, and ``make handoff REVISION=b`` does the same for revision B in ``build/ucidmx-b/handoff``.
The views are described in the Hand-off views document.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - file
     - contents
     - left out
   * - ``ucidmx.gds``
     - layout of the block
     - the SRAMs' layout, since the kit has none. They are empty cells.
   * - ``ucidmx.lef``
     - size, pins and obstructions, ``VDD`` and ``VSS`` as their M9 straps
     - the notch's shape, which shows only as a corner without obstructions
   * - ``ucidmx.v``
     - netlist
     - fillers, taps and supply pins
   * - ``ucidmx_SS.lib``, ``ucidmx_TT.lib``, ``ucidmx_FF.lib``
     - timing model of the functional mode at each corner
     - see the list below
   * - ``ucidmx_SS.spef``, ``ucidmx_TT.spef``, ``ucidmx_FF.spef``
     - parasitics of every net
     - nothing, but the three files hold the same extraction, because ASAP7 has one set of extraction rules
   * - ``ucidmx_func.sdc``, ``ucidmx_shift.sdc``
     - each mode's constraints as the timer read them on the final database, with each port delay referred to a named register clock pin
     - --

The timing models leave out the following:

* the shift mode, since ``scan_clk``, ``scan_en`` and ``test_mode`` have no arcs
* paths inside the block and the SRAMs' timing beyond their typical view
* on-chip variation and clock uncertainty
* the earliest output change, because each output has one clock-to-output table, that of the latest path
* the input transition, because setup and hold are single values for an ideal edge
* the reset bound, which becomes a setup time against the clock-tree delay
* the port budgets' reference to the registers' mean clock arrival, because the model counts from the clock port

These limits of the model writer make the models optimistic against the block at SS by up to 45.5 ps on inputs, 252.9 ps on the earliest output change and 430.3 ps on ``rst_n`` against its bound (run handoff-p3), and they are listed as the pending row ``handoff-arcs``.
The top applies its own clock uncertainty, and must bound ``rst_n`` and ``cfg_rst_n`` with its own ``set_max_delay -ignore_clock_latency``.
Hold at the top, and any timing in shift mode, must therefore come from flat timing with the netlist, the SPEF and the mode's SDC.

The views have been built and checked on the global-routed databases of runs grt-p2c and grt-p3, with parasitics estimated from their global routes and a GDS without signal wires (runs handoff-p2c and handoff-p3).
The file and abstract checks passed there, and the timing models failed at all three corners, as above.
No final database of either revision exists yet, so no view of a routed block and no view of revision B has been built, and no top-level tool has read any view.

Open items
----------

Each miss stands in ``signoff/pending`` with its figure and cause, and that file holds the current list.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - class
     - pending rows
     - state
   * - routing and physical checks
     - ``ucidmx:routing`` and, for revision B, ``ucidmx-b:drc`` and ``ucidmx-b:lvs``
     - The current RTL is routed in both revisions: revision A's detailed route leaves 2 router violations at the notch corner (run route-6), revision B's 98 (route-6b). Revision A's GDS passes the sign-off's DRC deck and LVS trace (so-6-decks).
   * - timing and clocks
     - ``ucidmx:slack``, ``ucidmx:clocks``, ``ucidmx:electrical``
     - Setup and hold are not met: revision A's sign-off reads -102.2 ps setup at SS, -8.6 ps hold at FF and -10.6 ps shift-mode hold at SS, with 307 pins over the slew limit (so-6-main). The maps' SRAM reads miss by up to 97.1 ps after placement with the SRAM derate from the kit's corner ratios (sram-place), which needs a change to the RTL.
   * - hand-off
     - ``handoff-arcs``
     - The timing models are optimistic, as above.
   * - record
     - ``ucidmx:record``
     - No whole sign-off run has passed its figures.

Revision B's sign-off was started as subsets, which the kernel killed for memory before any verdict (runs so-6b-main and so-6b-decks, ``runs/pass-6.rst``), so its timing, DRC and IR drop are known only from the flow's own reports.
