Floorplan
=========

UCIDMX is an L-shaped block: a box of 3:2 with its north-east corner cut out for the channel estimator.
Revision A and revision B share one floorplan.
Every macro and every north, west and south pin lies inside revision B's outline, so revision B differs from revision A only by a full-height strip off the east edge and by the position of the east pins, which keep their order.
The outline is fixed with the chip: revision A's box, its notch and revision B's strip are the numbers below, which were derived at RTL freeze from the measured areas, and ``flow/settings.tcl`` holds them. The floorplan is written by ``flow/floorplan.tcl``, which places the macros and pins from those numbers and the macros' own sizes and pin counts, and ``make check-floorplan`` compares the netlist's measured utilization with the targets.

Outline
-------

Let W and H be the width and height of the core's box.
The notch is 0.4 W wide and 0.5 H high, so the L has an area of 0.8 W H = 1.2 H\ :sup:`2`.
At RTL freeze the L was sized so that standard cells after scan insertion, taps and macros fill 50% of it:

    A\ :sub:`L` = (A\ :sub:`cells` + A\ :sub:`taps` + A\ :sub:`macros`) / 0.50, H = (A\ :sub:`L` / 1.2)\ :sup:`1/2`, W = 1.5 H

H and the notch's lower edge were rounded down to 0.54 um (two rows), and W and the notch's west edge to 0.432 um (a common multiple of the site and of the M5 track pitch).
A margin of 2.16 um separates the core from the die on every side.
Revision B removes a full-height strip of width s from the east edge so that the same cells, taps and macros fill 55%.
The north half of the strip already lies in the notch, so only the south arm shrinks:

    s = A\ :sub:`L` (1 - 0.50 / 0.55) / (0.5 H) = A\ :sub:`L` / (5.5 H)

The strip is narrower than the notch, so revision B is still an L, with a narrower notch.
The derivation with the freeze's areas is in the specification (section Outline).
Since then the outline is a contract with the chip and no longer follows the netlist:

==================================== ==========================================
quantity                             value
==================================== ==========================================
core box W x H                       447.120 x 298.080 um
notch, width x height                178.848 x 149.040 um, from x 268.272, y 149.040
revision B strip s                   64.800 um
die                                  the box with 2.16 um on every side, 451.440 x 302.400 um (136,515 um\ :sup:`2`)
area of the L, revision A            106,622 um\ :sup:`2`
area of the L, revision B            96,964 um\ :sup:`2`
==================================== ==========================================

The floorplan check fails when the drawn outline differs from these numbers, or when cells, taps and macros fill revision A's L or revision B's L more than 0.5 points away from 50% or 55%.
With the macro placement below, the floorplan stage measured 50.04% and 55.02% on the netlist of the frozen RTL (371 um\ :sup:`2` of taps, trial fp-a), and 50.11% and 55.10% on the netlist of the RTL after the equivalence changes (34,475 um\ :sup:`2` of cells, floorplan of run place-p3; ``runs/pass-3.rst``).

The notch holds no row, cell, pin, wire or strap.
It has a placement blockage and a routing obstruction on every layer from M1 to M9.

Macros
------

The macros are found by master name and placed from the outline's dimensions, in the order of their instance names.
None is rotated, because their pins are M4 bars on one vertical edge, and a rotation would turn them across the M4 direction.
Each pin edge faces a channel of its own or the logic that the macro serves, and each other edge is flush with a core edge or keeps a 15 um channel.
A pin channel is sized from the signal pins that face it: every pin's wire leaves the channel lengthwise on M3, M5 or M7, which offer 56.4 tracks a micrometre after the global route's reductions (0.85/0.036 + 0.9/0.048 + 0.9/0.064), and at most half of those tracks are taken.
A pair of banks faces its channel with 1,046 signal pins, which gives 37.1 um (37.152 um, rounded up to the 0.432 um grid), and a map with 267, which gives 9.5 um, so the 15 um minimum holds (15.120 um on the grid).
The 25 um channels of the earlier passes gave a bank pair's pins 74% of the channel's tracks, and the global route after the tree (run grt-p2c) overflowed around the east pair and below it.
The bank channels hold no rows from the banks' lower edge to a 5 um pocket under the north edge, where the banks' clock pins are.
With rows there, the placer put the slot buffer's read selection inside the east channel (2,678 of its 3,072 bank-word loads on place-p3), the west pair's words crossed over banks 1 and 2 on M6 to reach it, and the global route overflowed along the east channel's west side (run grt-p3).
A clock-line repeater that would fall in a channel stands in its pocket or at its mouth, and the floorplan check fails on any cell or row in a channel below its pocket.
A halo of 2 um around every macro holds no row.

============================== ========================== ============ =======================================================
macros                         region                     orientation  rule
============================== ========================== ============ =======================================================
4 x ``fakeram7_256x256``       north-west arm             MY, R0       two facing pairs flush with the north edge, the east pair flush with the notch, the west pair 20 um west of it (the north pins' gap), each pair's pin channel sized from its pins (37.152 um)
1 x ``fakeram7_256x32``        west edge, middle          MY           flush with the west edge, 15 um below the banks, pins facing east
4 x ``fakeram_256x128``        south arm, west of corner  MY           a row flush with the south edge, starting 15 um east of the channel memory, each with a pin channel of its own on its east side, sized from its pins (at least 15 um)
4 x ``fakeram7_128x64``        south arm, east of corner  MY, R0       two facing pairs stacked on the south edge, centred between the corner and revision B's east edge
============================== ========================== ============ =======================================================

The placement follows the data flow.
Ingress and part-1 recovery sit at the west edge between the LLR pins and the channel memory.
The slot-buffer banks take the 256-bit words of ingress from below, and their words turn south through the two pin channels toward the compactors, the east channel straight above them and the west one about 40 to 75 um west of them.
The maps lie close to the map builders at the west edge and to the selector and compactors east of them, which sit above the ``p2_`` and ``sch_`` pins.
Each map's channel ends at the back of the next map, which blocks M1 to M4, so the words of maps 0 to 2 leave their channels northward above the maps' top edge (y = 86 um) and cross over the maps on M5 to M7, and only map 3's channel opens east.
The polar decoder and its path memories occupy the south arm east of the corner, where the verdict starts its way west to the selector and the report leaves on the east edge.
The maps never extend past the corner, so the decoder keeps the whole region from the corner to revision B's east edge (114.048 um wide) in both revisions.

Decoder density
~~~~~~~~~~~~~~~

The decoder's path-copy selects and survivor sort form a dense, high-fanout cluster east of the corner.
A partial placement blockage caps the density there at 70%, so that the cluster spreads around the path memories.
Up to run place-p2 the script also put the decoder's registers in a placement region over the same area, but the global placer never read it (it reported only the top-level region) and 3,737 of its 6,481 members lay east of the box after placement, so the region was taken out.
A region that holds only named cells cannot serve as a fence either, because the flat netlist gives combinational cells no module name and an exclusive fence would push them out of it.
The selector and the compactors are therefore left to the placer, which put the compactors' registers above the south pins west of the corner on run place-p2 (mean positions x = 202 and 234 um, y = 55 and 61 um).

Pins
----

Pins are placed on routing tracks, alternately on the two layers of their edge, spread evenly over the span of their interface in the order of their names.

============================ ====== ========== =====================================================================
ports                        edge   layers     span
============================ ====== ========== =====================================================================
``in_llr_*``, ``in_desc_*``  west   M4, M6     from 5 um above the south core edge to 5 um below the channel memory
``p2_*``, ``sch_*``          south  M5, M7     from 5 um east of the maps to 5 um west of the corner
``rpt_*``                    east   M4, M6     the south arm's east edge, 5 um from each end
ring, clocks, resets, test   north  M5, M7     the gap between the two pairs of banks
============================ ====== ========== =====================================================================

Revision B keeps every north, west and south pin at the same position and layer.
Its east pins keep their positions along the edge and their order, and move west with the edge.

Power grid
----------

``flow/pdn.tcl`` builds the grid after the floorplan, as ``flow/grid.tcl`` defines it.

======== ========== ======== ======== ===============================================
layer    direction  width    pitch    use
======== ========== ======== ======== ===============================================
M1, M2   horizontal 0.018    0.54     rails along the rows
M9       vertical   1.0      5.4      straps over the whole L, supply pins of the block
M8       horizontal 1.0      8.64     straps over the macros only
======== ========== ======== ======== ===============================================

The rails rise to the M9 straps through via stacks at every crossing, and the SRAMs' M4 supply bars join the M9 straps through via stacks as well.
Every stack uses a cut pitch of 0.114 um, which meets the spacing of each via layer up to V8.
A rail's stack has two columns of cuts on V2 to V4 and V6 to V8, and so has an SRAM's stack.
The grid generator draws a single V5 cut in every stack, old and new, for a reason not traced (the kit's rule for generated V5 vias is written to avoid double cuts).
M3 to M7 carry only the pads of these stacks and are otherwise left to the signals.

The stacks are sized by their resistance, with the per-cut values of the platform's RC settings (V2 and V3 17.2 ohm, V4 and V5 11.8 ohm, V6 and V7 8.2 ohm, V8 6.3 ohm).
A rail's stack with n columns has 68.9/n + 11.8 ohm, which is 46.3 ohm for two columns and 29.0 ohm for four.
Because the grid is fed over the whole M9 straps, the drop of a cell is almost all in its stacks and in the rail between them.
An ordinary stack carries about 1 uA, but a strong driver draws most of its current from the one or two stacks nearest to it, and there the stack takes about half (VDD) to four fifths (VSS) of the drop (run ir-grid).
Each column beyond two widens every pad on M3, M5 and M7 by 0.114 um, which closes 0.228 um of each 5.4 um strap pair, about 6 tracks on M3, 5 on M5 and 4 on M7, or 4.2% of the vertical tracks of each layer.
With two columns the pads are about 0.14 um wide, with four 0.36 to 0.37 um, and up to six columns stay under the 640 nm maximum width of M7 (rule M7.W.2).
Two columns are kept: scaled from route-a6 to the workload's current, the drop comes to about 1.2% on VDD and 2.0% on VSS against the 3% limit, while four columns would take it to about 1.0% and 1.5% for 4.2% of the vertical tracks, which raised the overflow of the placed global route from 86 to 245 (run ir-grid).
The sign-off's ``ir`` check needs a routed database and has not yet run on this grid.
An SRAM feeds its current through 36 to 371 stacks, so at the macro power that sign-off adds a stack carries at most about 25 uA (1.2 mV) on the smallest SRAM, and two columns are kept there.

Stacks as wide as the straps, as the grid had them up to run signoff-a6, leave pads of 0.94 um on M3 to M7 at every rail under every strap.
Those break the maximum width of M7 (18,984 markers of M7.W.2 in signoff-a6) and close the vertical tracks of M3, M5 and M7 under both straps, 1.9 um of every 5.4 um; the global route of grt-a6 counted about 30% fewer tracks on those layers than their pitches give beside M4 and M6.
M8 runs parallel to the rails, and an M8 strap over the rows would stop the stacks of every rail of the other net beneath it.
The first grid had M8 straps over the rows and failed in the grid generator (PDN-0179, unrepairable channels), so M8 straps are kept to the macros.
The 5.4 um pitch of the M9 pairs puts both nets over every macro and every channel between macros, the narrowest being the 8.36 um channel memory.
No strap enters the notch.

Scan
----

``flow/scan.tcl`` replaces every flip-flop by its scan twin (``DFFHQNx1`` by ``SDFHx1``) before the floorplan, except the flip-flops of ``sync_2ff`` and ``reset_sync``, which are found by their instance paths in the elaborated design.
The scan enable of every new flip-flop is ``scan_en``.
``flow/stitch.tcl`` stitches 16 chains after global placement.
The scan flops are cut into 16 vertical bands of equal count, and each chain runs down the west half of its band and back up the east half, so that it starts and ends near the north edge where ``scan_in`` and ``scan_out`` lie.
The chains invert, because ``SDFHx1`` has only ``QN``.
A synchronizer flip-flop never joins a chain, so no chain ends on a synchronizer's first stage.
The ring registers and the core registers lie on different clock trees, about 490 ps apart in shift mode (run cts-a1), so each chain hop from one tree to the other gets a lockup latch (``DLLx1``) clocked like the launching register, which holds the bit until that clock falls.
The stitch of place-a-3's placement needed 64 of them.

Placement
---------

``flow/global_place.tcl`` reads the flow SDC, which leaves ``scan_en`` and ``test_mode`` free, and stops if any name in it matches nothing.
Global placement is routability-driven, not timing-driven, at a target density of 0.55, above the cells' share of the free rows (43.9% in revision A and 50.0% in revision B on pass-4's floorplan, whose bank channels have no rows), so that each unit stays near its memories instead of spreading evenly over the L.
With the cells' padding of one site on each side, the placer raises the target to its minimum feasible density (0.61 in revision A).
The placer judges routability with the global router, at reductions of 0.50, 0.35, 0.40, 0.30, 0.25 and 0.25 on M2 to M7, above the global-route stage's own, and inflates the cells where that route overflows.
On pass-4 the placer's default estimate saw no crowding, and the part-1 banks' entry selection, about twice as rich in wiring as other logic for its area, packed west of the notch corner, where the detailed route could not finish (route-p4-td3).
The stricter model spreads that logic (trial A1 in ``runs/pass-5.rst``), at a cost of about 4.5% in wirelength and of five minutes in the stage.
``make route-risk`` applies the same model to the global route and lists the bins that it still finds crowded.
``flow/stitch.tcl`` stops if the SDC leaves an endpoint unconstrained or an input or output without a delay.
``flow/place.tcl`` repairs slew, capacitance and setup at the slow and fast corners and legalizes.
Hold is repaired after the clock tree, once the tree's skew is known.

Checks
------

``scripts/check_floorplan.tcl`` reads the placed database and ``flow/settings.tcl`` and fails on any of the rules below.

================================ ===========================================================================
rule                             tolerance
================================ ===========================================================================
box 3:2, notch 40% by 50%        0.01 on the ratio, 0.5 points on each share
utilization of the L             50% in revision A, 55% in revision B, within 0.5 points
notch                            no cell, pin, supply or signal wire
macro halos                      no row within 2 um of a macro
macros                           13, fixed, on the manufacturing grid, allowed orientations only, inside revision B's outline
pins                             each interface on its edge and layers, none but the east pins in revision B's strip
layers                           pins and signal routing up to M7, supply straps on M1, M2, M8 and M9 (stack pads aside)
scan                             16 chains from ``scan_in`` to ``scan_out``, every scan flop in a chain, synchronizer flops in none
================================ ===========================================================================
