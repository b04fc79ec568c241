Design review
=============

The plan of UCIDMX was read against the requirements by reviewers who had no part in it, and again later from the plan alone.
Each finding below is a case that fails under the plan as first written, with the fix that the design took and the test or run that shows it closed.
Findings 11 to 13 come from the second reading, in which nothing was run.
Findings FP-1 to FP-5 come from a reading of the second floorplan (commit 520fdca) before its first placement, in which the reviewer measured the floorplan databases with small scripts but ran no placement or route.
Findings FP-6 to FP-14 come from a reading of a first bank-channel keep-out (a placement blockage over the channels' rows, not committed; commit 88342e5 holds the fixed one) before its first run, in which the reviewer probed pass-3's databases and a small test block with a blockage over rows but ran no placement or route of the design.
Findings FP-15 to FP-24 come from a reading of a centre-channel arrangement of the banks (branch fp-centre) before its trial, in which the reviewer drew its floorplan and ran the floorplan check on it; the trial's global route (run trial-c in ``runs/pass-4.rst``) rejected the arrangement, so only FP-21, which concerns the floorplan check itself, is listed and fixed.
Findings CK-1 to CK-6 come from a reading of the new clock structure (commit a90d719) before its first run in the flow, with probes on the trial trees cts-t1 and cts-t3 of that structure on pass-2's placement (placement estimates, not sign-off figures).
Findings CK-7 to CK-18 come from a reading of the reworked clock tree (merged from branch clk6) after its first trial (cts-p5) and before it ran in a pass of the flow, with read-only probes of that trial's database at TT and FF (placement estimates, not sign-off figures); revision B was not built with it. Run cts-p6 took up CK-7 to CK-9 and CK-12 to CK-15, and the findings still open are for a later clock-tree run.
Findings PL-1 to PL-12 come from a reading of pass-5's placement change (commit 9bd6067, the placer judging routability with the global router) after its trials and before its first pass through the flow, with read-only probes of the trial databases at two threads; no placement, tree or route was run in the reading.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - serious
     - A DMRS symbol that carries only UL-SCH ahead of the CSI symbols (mapping type B, 273 PRBs, Q\ :sub:`m` 8) puts 409 words of UL-SCH before the first part-2 LLR. Fetching from word 0 after the verdict gives the first ``p2_`` beat about 819 cycles late, against 8.
     - Each map builder records the word of its candidate's first part-2 LLR. The selector prefetches that word and its map word for all four candidates before the verdict, and the two compactors have their own read pointers.
     - bench run ``test=ulsch_lead``, which asserts at most 8 cycles from verdict to the first ``p2_`` beat
   * - DR-2
     - serious
     - The 128-cycle copy of the accumulator into the channel memory holds the only accumulator, so a 72-cycle allocation followed by one whose part 1 starts in its first beat stalls ingress for about 79 cycles with the slot buffer almost empty.
     - A snapshot register frees the accumulator in one cycle, and the copy uses the channel-memory cycles that the decoder leaves free. Ingress stalls only on a full slot buffer or an outlasted codeword store.
     - bench run ``test=short``, which counts ingress stalls over back-to-back short allocations
   * - DR-3
     - serious
     - With single-port macros, a memory stage at ``PE_PER_PATH`` 4 needs 1.5 port cycles per cycle and the root needs 8 channel LLRs a cycle from a 4-LLR port, which makes a 512-bit decode about 2,400 cycles, past the 2,048-cycle slot buffer.
     - The decode schedule is derived from port accesses, stages of up to 32 LLRs per path are held in registers, and root passes take N/4 cycles. The cycle count is given as a formula of N and ``PE_PER_PATH``.
     - bench run ``test=sizes``, which compares the measured decode cycles with the formula for N from 32 to 512
   * - DR-4
     - serious
     - The 64-bit path-memory port feeds at most four processing elements, so ``PE_PER_PATH`` 8 decodes no faster than 4. Choosing the parameter by cell count alone could add idle logic.
     - The parameter is chosen among the values whose processing elements the ports keep busy, and a remaining difference from 50,000 cells corrects the planned size.
     - first-synthesis cell counts and decode cycles for each value, in runs/
   * - DR-5
     - serious
     - ``in_llr_ready`` is registered, so if ``rst_n`` falls between edges ready is still high at the next edge, and the demapper counts a beat that the reset drops. The same holds for ``in_desc_`` and the ring under ``cfg_rst_n``.
     - Every ``valid`` and ``ready`` output is forced low by its domain's synchronized reset after its register.
     - bench runs ``test=reset_core``, ``test=reset_cfg`` and ``test=reset_both``
   * - DR-6
     - serious
     - The clock-gated accumulator banks reset synchronously, but a core reset during part 1 raises no gate enable, so they keep their partial sums and the next allocation fails its CRC.
     - The synchronized reset is ORed into every clock-gate enable, and the minimum reset length covers the gate's latch and one edge.
     - bench run ``test=reset_core`` (reset in mid-accumulation, then an allocation that must decode) and the four-state simulation
   * - DR-7
     - serious
     - Revision B removes a 45 um strip from the east edge, which leaves 80 um east of the corner, too little for four facing maps (112 um) and the path memories.
     - The floorplan is drawn in revision B's outline and used unchanged in revision A. The maps lie west of the corner, and only the decoder, its path memories and the report stay east of it.
     - the floorplan check in CI, which finds no macro and no north, west or south pin in the strip
   * - DR-8
     - minor
     - ``scan_en`` held at 1 in the shift SDC drives every ICG's test enable, and OpenSTA then passes no rising edge, so the flow would leave the gated registers untimed in shift and never repair hold on their chain links.
     - The flow's repair reads one SDC in which ``scan_en`` and ``test_mode`` are free. The mode SDCs serve sign-off.
     - sign-off hold in shift mode at FF
   * - DR-9
     - minor
     - About 9,600 taps add 280 um\ :sup:`2`, so a core sized from cells and macros alone sits at 50.5% in revision A and 55.6% in revision B.
     - Both cores are sized from cells, taps and macros.
     - the floorplan check's utilization on the placed database of each revision
   * - DR-10
     - minor
     - Banking the accumulator by codeword index mod 16 makes N 256 with repetition (K 18, E 6,788) need 21 entries of backlog in one bank. The first descriptor also lacked layers, PT-RS and frequency hopping, so a two-layer allocation would be misclassified.
     - Banks follow the circular-buffer index, and the descriptor gives per-symbol resource-element counts, layers and per-hop sizes.
     - the exhaustive sweep of ``model/p1_sweep.py`` and bench run ``test=sizes`` (two layers, PT-RS, hopping)
   * - DR-11
     - serious
     - A hopped allocation of 100 PRBs, 64QAM, one layer and six data symbols in the first hop stores 43,200 LLRs before the rest of part 1 arrives in the second hop. After 32,768 the slot buffer is full, part 1 can never complete, no candidate is chosen, no word is freed, and the block hangs. One wide symbol (273 PRBs, 256QAM, two layers) does the same without hopping.
     - When the buffer is full and the oldest allocation in it is the arriving one with part 1 incomplete, ingress truncates part 1: the allocation is released with its fallback candidate, the report and stream tags say so, and its later part-1 LLRs are discarded.
     - bench run ``test=full_truncate``
   * - DR-12
     - minor
     - The shift SDC held ``scan_en`` at 1, which is the test enable of every clock gate, so no sign-off mode timed a scan hop into or out of a gated register. A hold miss on such a hop would pass sign-off and corrupt the chain in silicon.
     - ``constraints/shift.sdc`` holds ``test_mode`` at 1 and leaves ``scan_en`` free, so the scan inputs of every scan flip-flop, gated or not, are timed at each corner.
     - sign-off timing in shift mode at SS and FF
   * - DR-13
     - serious
     - With reset asserted asynchronously, ``rst_n`` falling just before a ``clk`` edge pulls ``p2_valid`` (and the other handshake outputs, the synchronous resets and the clock-gate enables) low inside the setup window of the receiving registers, so a neighbour can see half a transfer. Zero-delay simulation cannot show it.
     - Each reset is synchronized for assertion as well as release by two flip-flops in its domain, and port gating, synchronous resets and clock-gate enables come only from the second. The minimum reset length counts these cycles.
     - bench runs ``test=reset_core`` and ``test=reset_both`` (reset takes effect at the second edge), and sign-off timing of the synchronized reset as an ordinary path
   * - FP-1
     - serious
     - The selector region, built like the decoder region before it, holds nothing: the global placer reports only the top-level region (GPL-0032), and on pass-2's databases 3,737 of the decoder region's 6,481 registers lie east of its box after global placement, stitching and placement alike. An exclusive fence would push out the combinational cells, which carry no module name in the flat netlist.
     - Both regions are taken out; the decoder keeps its 70% density cap, and the documents no longer claim a region.
     - floorplan check and the placement of run place-p3
   * - FP-2
     - moderate
     - The channel sizing counts only vertical tracks, while grt-p2c's overflow was horizontal (M4 141, M6 115). Moving the west bank pair east shrinks the north-pin gap to 20 um and opens a closed 41 um pocket west of bank 0.
     - Both bank arrangements (west pair shifted, west pair flush with the west edge) are routed globally on their own placements and the one with less overflow is kept.
     - global-route trials fp-a and fp-b (``runs/pass-3.rst``)
   * - FP-3
     - minor
     - Channel widths were rounded down: 37.09 um of bank channel drawn as 36.720 um (50.5% of the tracks), and the maps' 15 um as 14.384 um.
     - Widths and map positions are rounded up to the 0.432 um grid: 37.152 and 15.120 um.
     - floorplan log of run place-p3
   * - FP-4
     - minor
     - The outline check compared the outline record with the settings it was written from, and never read the drawn notch, so a misdrawn outline would pass.
     - The check measures the die box and the reach of the rows in each arm against the chip's numbers; its self-test cuts the north arm's rows 5 um short and expects the failure.
     - ``make own-checks-selftest`` (case check-floorplan-outline)
   * - FP-5
     - minor
     - The floorplan document said that both bank channels open above the compactors and that the map words come east; the west channel lies 36 to 73 um west of them, and only map 3's channel opens east.
     - The wording follows the drawing.
     - reading of ``doc/floorplan.rst``
   * - FP-6
     - major
     - A hard blockage over the bank channels leaves their rows, taps and endcaps (778 per channel on pass-3) under it, and the placement check then fails (DPL-0004, DPL-0033 on the test block); its lower edge also clipped the mouth row.
     - The channels' rows are removed after the rows are cut and before the taps, and the blockage starts on a row boundary above the mouth row.
     - the floorplan and placement stages of pass-4; floorplan check case ``check-floorplan-channel``
   * - FP-7
     - major
     - A cell inserted deep in a channel (repair and hold buffers at the bank pins, 826 hold buffers there on pass-3) could not be legalized while the rows stayed (DPL-0036 on the test block).
     - As FP-6: without rows the legalizer moves such cells out of the channel. Slew and hold are repaired again after each later legalization.
     - the clock-tree and ECO stages of pass-4
   * - FP-8
     - major
     - Every bank's clock pin lies at the top of its channel, so with the channel closed bank 3's nearest legal place is 72 um away, past the clock lines' 40 um repeater reach.
     - Each channel keeps rows in a 5 um pocket under the north edge, and a clock-line repeater that would fall in a channel stands at its nearer end.
     - the clock-tree stage of pass-4 (clock-line report) and the clock-arrival check
   * - FP-9
     - minor
     - The west pair's 512 read bits still cross the arm, only below the banks instead of over them, where grt-p3 had most of its overflow, and 15,421 cells (2,725 um2) leave the channels for that region.
     - Judged at global route of both revisions before detailed routing.
     - global route of pass-4
   * - FP-10
     - minor
     - The cells' share of the free rows rises from 40.9% to 43.8% (A) and from 46.2% to 50.0% (B), so the figure given with the global placer's density no longer holds.
     - The figures follow the run that measured them.
     - global placement of pass-4
   * - FP-11
     - minor
     - The floorplan check had no rule for the new keep-out.
     - A rule that fails on any cell or row in a channel below its pocket, with a self-test case that moves one flop there. Utilization stays measured on the L, as agreed with the chip.
     - ``check-floorplan-channel`` in the own checks' self-test
   * - FP-12
     - note
     - The longest pin wire from the top of a channel to its mouth is 84 um, about 20 ps on M3 or 12 ps on M5 as estimated from the layers' resistance.
     - None needed.
     - none
   * - FP-13
     - note
     - Revision B uses the same channel coordinates; the north pins, clock muxes and scan stitching need no cell in a channel.
     - None needed.
     - none
   * - FP-14
     - note
     - The candidate maps' channels share the structure, but grt-p3 named only 52 map words at its congested edges.
     - None until a route shows congestion at the maps.
     - none
   * - FP-21
     - minor
     - The floorplan check accepts any macro in MY or R0; with bank 3 flipped to MY its pins would face the notch 0.014 um away, and the check would still pass.
     - A rule that each macro's pin edge faces at least one macro channel (15 um) of free core, without another macro, the notch or a die edge.
     - ``check-floorplan-pins-facing`` in the own checks' self-test (bank 3 flipped in place)
   * - CK-1
     - serious
     - A clock line that clocks a late gate earlier takes the same time from its enable: on cts-t1 261 gates already missed enable setup at SS before repair (worst -262.9 ps), and the lines of cts-t3 pulled 155 gates up to 207 ps earlier, projecting 129 of them negative and the worst near -295 ps.
     - No gate gets a clock line. Every gate drives at most 24 registers within 30 um; a larger gate is cloned into ``ICGx4`` copies that share its clock, enable and test enable, each at its cluster's centre.
     - the clock-tree stage of run cts-p3 (gate clock against its registers, enable setup after repair)
   * - CK-2
     - serious
     - The lines could not reach their aims: the earliest net on offer arrived at 198.5 ps, 32 of 155 lines landed more than 20 ps late by the stage's own estimate, and the latest branch stayed 110.5 ps after the free registers (cts-t3).
     - As CK-1: no lines for gates.
     - run cts-p3
   * - CK-3
     - serious
     - Below a gate with a tree of its own the clock slew reached 199.8 ps at TT (a 10-sink leaf of an ingress staging gate, cts-t1), and repair does not work on clock nets.
     - As CK-1: every gate drives one compact cluster, as the direct gates of cts-t1 did at 37.7 ps (``ICGx4``).
     - the stage's clock-slew report and sign-off's clocks check
   * - CK-4
     - moderate
     - 36 lines hung on one level-1 net, and the target of the later steps was never measured again after the lines.
     - As CK-1: no lines for gates; the SRAMs' thirteen lines remain.
     - run cts-p3
   * - CK-5
     - moderate
     - 112 gates of 8 to 15 registers spread over more than 30 um lay 20 to 64 ps late and fell under no rule (cts-t1).
     - Clustering covers every gate, whatever its size.
     - run cts-p3
   * - CK-6
     - minor
     - A long line leaves most of the clock path unshared between a gate's registers and their neighbours, about 33 ps of on-chip variation at SS against 14 ps.
     - As CK-1.
     - run cts-p3
   * - CK-7
     - major
     - Five lockup latches see 61.1 to 96.0 ps of clock-pin slew at TT against the sign-off's 60 ps, because the scan regrouping clocks a latch from the launching register's leaf net wherever that leaf lies (109.5 um away for ``u_sch_compactor.word_data[57]``'s latch).
     - Fixed: each latch is clocked from the leaf buffer of the launching register's tree nearest to it, after being moved beside its launching register when that leaf is more than 40 um away. The stage times TT and reports the clock-pin slew of every sink (worst ten, count over 60 ps) and of the latches.
     - run cts-p6 (latches 11.7 to 18.5 ps at TT, farthest 18.3 um from its leaf; no sink over 60 ps); sign-off clocks check not run
   * - CK-8
     - major
     - A register or latch hung directly on a branch net escapes the far-leaf rule, which looks at leaf buffers only (``u_p1_report.truncs[4]`` in channel 1's pocket, 82 um from its driver, 62.8 ps at TT).
     - Fixed: registers of the core's and the ring's trees more than 40 um from their driver get lines as far leaves do, latches as in CK-7, and the stage lists every register, latch and gate still beyond 40 um. The ring's own leaf buffers are left out, because the line estimate was fitted on the core's tree.
     - run cts-p6 (4 registers on 3 lines, none left beyond 40 um)
   * - CK-9
     - minor
     - A bank line shorter than 40 um gets no repeater, so its one buffer stands beside the driver and drives about 32 um into the pin (58.0 and 56.8 ps at TT for banks 2 and 3). No bank line of cts-p5 took the way through the channel's mouth; only far-leaf lines did, and there the mouth repeater drives about 80 um up the channel.
     - Partly fixed: an SRAM line longer than 10 um gets a repeater beside the pin. Open: the way up a channel cannot be repeated, because the channel has no rows below its pocket.
     - run cts-p6 (13 SRAM pins 18.4 to 19.6 ps at TT); clock-arrival check not run
   * - CK-10
     - major
     - Far-leaf lines are chosen without a bound on their estimated error and never measured afterwards: the far leaves spread wider with the lines (163 ps) than without (135 ps), and leaf 419's early line gives the stage's worst setup path (-127.5 ps).
     - The line estimate was fitted again to the SLVT lines of cts-p5 (lines within -11.5 to +5.6 ps of it on cts-p5b), and each group of far leaves whose earliest leaf lies more than 12 ps before the aim gets a delay buffer. A line that lands late is not corrected (the latest far leaf 44.8 ps after the aim).
     - run cts-p5b (SS skew of core registers 165.6 to 95.1 ps)
   * - CK-11
     - minor
     - Lines that start on the trunk above both roots share only the mux and one or two buffers with their neighbours, about 30 ps of on-chip variation on every path to a neighbour (the case of CK-6).
     - Open: lines may still start on the trunk and root nets, with the new estimate and the early-leaf check; one line of cts-p6 runs 434.9 um with 10 repeaters. A bound on the source net was not tried, since it needs a run of its own to judge.
     - a later clock-tree run
   * - CK-12
     - minor
     - The ring is balanced to the free registers at SS before the later steps, so at the end the ring's median lies 34 ps (TT) and 43 ps (FF) before the core's, where shift-mode hold is judged.
     - Fixed at FF, open at SS: the ring is balanced last, on its median ``scan_clk`` arrival at FF against the mean of all core registers. Its delay buffers are LVT ``BUFx4`` cells while the core's tree is SLVT, so the two trees scale apart between corners and the ring lands about 50 ps after the core at SS. SLVT delay buffers, or a balance that bounds both corners, were not tried.
     - run cts-p6 (ring less core median at FF -0.2 ps, but about 50 ps after the core at SS, where scan hops into the ring then miss hold by up to 117.1 ps before repair); sign-off shift-mode hold not run
   * - CK-13
     - minor
     - The per-corner report separates corners but takes the latest of ``clk`` and ``scan_clk`` at each register; harmless on cts-p5 only because the clock pins stand within 0.5 um of each other.
     - Fixed: each arrival is matched to its own clock from the timer's path tag.
     - run cts-p6 report
   * - CK-14
     - minor
     - The limit of two lines on one net is counted per step, so one net feeds three lines, and SRAM lines land on gate-tree leaves after those branches were balanced.
     - Fixed: the count holds across steps, and SRAM lines start only on nets that drive no clock gate.
     - run cts-p6 stage log
   * - CK-15
     - note
     - SRAM arrivals are printed before the port-register delays, the regrouping and the legalization; no delay landed on an SRAM's leaf on cts-p5.
     - Fixed: the stage prints each SRAM's arrival against the registers' mean, with its slew at TT, after its last step and at its end.
     - run cts-p6 (11.4 to 33.5 ps before the mean at SS)
   * - CK-16
     - note
     - Port registers are balanced at SS only; on cts-p5 they lie within 24.8 ps (SS), 20.8 ps (TT) and 18.5 ps (FF) of the mean on estimates.
     - None needed.
     - clock-arrival check per corner
   * - CK-17
     - note
     - The clock-arrival case of the own checks' self-test wanted a lead of at least 100 ps, and the faster tree leaves 137 ps, so a faster tree would break the case and not the check.
     - The case accepts any early failure of the channel memory (commit 6cf06ff).
     - ``make own-checks-selftest`` (not rerun)
   * - CK-18
     - note
     - The clock muxes, held ``FIRM``, stood unmoved through the legalization and the repair.
     - None needed.
     - stage check of the muxes
   * - PL-1
     - major
     - The entry selection spills toward the notch corner: trial A1's unripped route overflows the bin x 270 to 280, y 150 to 160 by 1,099 (558 horizontal, 541 vertical; none on pass-4's placement), and the record compared horizontal overflow only (1,964 to 593; 1,997 to 1,099 in both directions).
     - Record corrected. A density cap over the rows next to the corner was tried (trial D1). The flow's own global route with rip-up on A1 (run A1mild) removes the corner's overflow, and ``make route-risk`` lists any bin of 400 or more after the stage.
     - ``make route-risk`` and the detailed route's markers at the corner on pass-5
   * - PL-2
     - major
     - The placer's model acts through the horizontal layers (vertical overflow 722 in its first pass, then under 16), while the record named M3 and M5 as the failing layers; in the judge routes M3 and M5 gain a little.
     - The record says so. The spreading relieves the box on every layer in run A1mild's guides.
     - run A1mild (no bin over the failing bins' use on M3 to M6)
   * - PL-3
     - major
     - The global-route stage keeps reductions at which pass-4 reached no overflow over crowding that the detailed router could not finish; nothing checks a route before some five hours of detailed routing.
     - The stage's reductions stay, since the placer's would bring back pass-4's detours. ``make route-risk`` routes the stage's database once without rip-up at the placer's reductions and fails on bins of 400 or more, a limit taken from pass-4's bins against route-p4-td3's markers.
     - ``make route-risk`` (44 bins on grt-p4-td2)
   * - PL-4
     - minor
     - ``guide_usage.py`` divides by a bin's whole track length, so a bin half in the notch or over a macro reads low; guide patches are not in the router's units; the placer's kept capacities lie inside the clean bins' range on M3, M4 and M6; M7 keeps 0.75 by the reduction alone, above the failing bins' 0.72.
     - The record states that the table ranks bins and that the reductions were set by the overflow they give on pass-4's placement; the comment in ``flow/global_place.tcl`` counts the grid's share (0.68 of M7 kept). Obstruction-aware track lengths are not done.
     - open: the metric's weakness is listed in ``scripts/README.rst``
   * - PL-5
     - minor
     - The record said the target density rose to 0.75; the placer went back to 0.676 and ended with GPL-0089 (could not reach target).
     - Record corrected; the legalized bins reach at most 0.66 of their rows.
     - run A1 log
   * - PL-6
     - note
     - The legalizer and the place stage's repair still have room; the west bank channel's pocket would reach about 0.76 with pass-4's amount of repair; the decoder's 70% cap holds.
     - None needed.
     - pass-5's place stage (check_placement)
   * - PL-7
     - minor
     - Wire on the nets of the box's cells grows by 46% (52% on the eleven-pin select nets of the part-1 broadcast, route-p4-td3's worst extracted path), 4.5% in all.
     - None before timing figures exist.
     - pass-5's place, tree and global-route timing against pass-4's
   * - PL-8
     - minor
     - The crowding over map 3's pin edge grows in the unripped route (2,554 to 2,991); inflation cannot act over a macro.
     - Listed as a weakness in the record. With rip-up (A1mild) the guides' use of M6 there falls below pass-4's. Pass-5's detailed route (route-pass5) leaves 532 of its 535 markers over map 3, mostly M6 signals against the via-stack pads of the memories' grid, in the three 10 um bins whose guides used 0.83 to 0.89 of M6 (clean bins at most 0.81). The global route now takes a further 0.15 off M6 over map 3 (commit 1ef973e): on its trial (grt-m3) those bins' guides use 0.62 to 0.68 of M6, with no overflow, and its detailed route (route-m3) leaves nothing over map 3 and 3 markers in all (one M6 signal against VSS over map 0, two M2 at the notch corner).
     - open until a route has no marker: route-m3 (3 markers)
   * - PL-9
     - minor
     - Revision B has not been tried with the setting; its free area is about 6% smaller, so the same inflation would put it near 0.72.
     - Trial BA1 ran revision B with the setting: four bins of 400 or more in the judge route against 39 on its pass-4 placement, at a final density of 0.78.
     - runs BA1 and Bbase0 in ``runs/pass-5.rst``
   * - PL-10
     - minor
     - Global placement takes 13.7 minutes and 5.8 GB instead of about 9 minutes and 3.0 GB, and CI runs it.
     - Recorded in ``runs/pass-5.rst``.
     - the next CI run's time
   * - PL-11
     - note
     - The placement repeats exactly at four threads: the flow's stage wrote trial A1's database.
     - None needed.
     - pass-5's global placement
   * - PL-12
     - minor
     - The floorplan document, the runs table and the record lagged the change, and the record did not say that the placer's route takes the unbuffered ``scan_en`` and core clock as single nets.
     - Documents brought up to date.
     - ``doc/floorplan.rst``, ``runs/README.rst``, ``runs/pass-5.rst``
