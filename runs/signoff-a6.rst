signoff-a6
==========

The sign-off step of the ``make signoff`` of route-a6 (``signoff run signoff/ucidmx.toml -j 8`` in the fresh clone of commit 7e40d4a, started at 18:02 UTC), on route-a6's database and GDS: the frozen RTL, its first pass however dirty.
The clone does not sit beside the specification's lock files, so the lock check reports not applicable there; it passes in the working checkout (run early-a6).
The pending list of that commit still held rows of checks that now pass, and the command fails each such row ("nothing fails under the pending row: remove the row"); the rows are removed in the list that follows this record.

Verdicts printed so far, with the time since the run started:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         (no lock folder beside the clone, so nothing was compared)
   N/A   frozen       the configuration freezes nothing
   OPEN  size         1 of 2 items passed, 56 s        cells: 2.0372e+05 (at most 1.5e+05), buffers and ties aside
   PASS  design       14 of 14 items passed, 61 s
   PASS  bench        16 of 16 items passed, 120 s
   FAIL  antenna      0 of 1 items passed, 138 s       only the stale pending row; the kit has no antenna rules
   FAIL  structure    7 of 8 items passed, 140 s       only the stale pending row; 151 listed latches
   PASS  coverage     3 of 3 items passed, 273 s
   FAIL  placement    4 of 5 items passed, 525 s       only the stale pending row
   FAIL  equiv        6 of 7 items passed, 558 s       only the stale pending row; compared with scan_en = 0
   FAIL  gatesim      22 of 23 items passed, 780 s     only the stale pending row
   PASS  mutants      2 of 2 items passed, 1067 s      survivor 109 (control): 'convert < 4'd6' inverted
   OPEN  rtl          3 of 6 items passed, 1262 s      sch_tag[8]; 4,699 of 43,780 next states; 36 SRAM inputs
   FAIL  grid         7 of 8 items passed, 1684 s      only the stale pending row
   OPEN  electrical   0 of 13 items passed, 3513 s     slew: 3,488 pins at SS, 780 at TT, 475 at FF (both modes); capacitance: 5 pins
   FAIL  parasitics   3 of 4 items passed, 3531 s      only the stale pending row
   OPEN  slack        24 of 36 items passed, 3538 s    see below
   FAIL  corners      11 of 12 items passed, 3538 s    only the stale pending row; one set of RC rules for both corners
   FAIL  power        5 of 6 items passed, 4130 s      only the stale pending row; activity from the bench's workload without cell delays
   FAIL  exceptions   3 of 4 items passed, 7060 s      only the stale pending row
   FAIL  constrained  19 of 20 items passed, 7061 s    only the stale pending row
   FAIL  sdc          22 of 23 items passed, 7062 s    only the stale pending row
   OPEN  clocks       8 of 13 items passed, 7062 s     port skew 95.3 ps SS, 79.2 TT, 72.4 FF (at most 50); slew 141.6 ps at TT, 9 pins (at most 60)
   OPEN  crossings    3 of 4 items passed, 7160 s      112 crossings in functional mode with no [[crossing]] entry
   FAIL  macros       19 of 20 items passed, 7673 s    only the stale pending row
   OPEN  lvs          6 of 7 items passed, 8061 s      81 shorts, one VDD to VSS through signal nets; no device extraction (the kit has no LVS deck)
   FAIL  ir           2 of 3 items passed, 8450 s      only the stale pending row; static, supplies at the 83 M9 pin shapes of each rail
   OPEN  drc          3 of 9 items passed, 9205 s      286 of 1,426 windows; M7.W.2 18,984; M4.S.2 4; M6.S.1 2; V4.S 1; V5.S 3; V6.S 1

The M7.W.2 markers (M7 wider than 640 nm) stand 5.4 um apart, the pitch of the M9 straps, so they lie in the grid's via stacks from the M2 rails to the M9 straps, whose M7 pads would take the straps' 1.0 um width (``flow/pdn.tcl``; read from the positions, not looked at in a viewer); the spacing markers lie at the router's violations, one V6 in a grid via array.
Narrower stack pads change the grid stage, so every stage reruns from there; not done.
The shorts of the LVS check come from the router's violations, as in route-a4 (59 there).

Slack items that fail (ns; worst path; endpoints that miss):

.. code-block:: text

   setup/func/SS         -0.329  routed_hot[1][8] to a part-1 bank's stored_value            4,479 of 91,411, 434.5 ns in all
   output_setup/func/SS  -0.078  u_p2_compactor.out_tag[8] to p2_tag[8]                     3 of 434
   setup/func/TT         -0.084  scan_in[4] to u_ring_node.scratch[13] (scan input)          44
   hold/func/SS          -0.144  a prefetch word to a part-1 bank's scan input               891
   hold/func/TT          -0.131  the same                                                     1,776
   hold/func/FF          -0.137  a part-1 bank's stored_address to a lane's scan input        3,181
   hold/shift/SS         -0.364  u_ctrl_crossing.request to its synchronizer's first stage    897 of 136,536
   hold/shift/TT, FF     -0.294, -0.257  the same                                             1,784, 3,191
   output_hold/shift/*   -0.329, -0.259, -0.218  u_ring_node.ring_out_data[20] to its port    54 of 434

The sign-off's setup and hold at SS equal the finish stage's own figures (-328.8 and -143.7 ps, shift -364.5 against -363.9 ps).
The shift-mode misses are those of the ring's early tree, which the trial tree cts-a7 delays to the core's.

The crossings check drafted its entries: the request and acknowledge of both control handshakes (synchronizers), ``cfg_rst_n`` and ``rst_n`` into their reset synchronizers, the held words of both handshakes into their target registers, and three ring-side registers that end scan chains at ``scan_out``.
Entries for them, with reasons from the handshake's RTL, were added to ``signoff/ucidmx.toml`` after this run and have not been run.

The ``rtl`` differences were traced in part, on the run's final netlist (``layout/final.v``) and its ``rtl/points.txt``:

- ``sch_tag[8]`` is driven, through a buffer chain, by ``u_sch_compactor.cand[0]``. In the RTL the compactor's ``tag`` register holds the job's candidate in bits 9 and 8 and its ``cand`` register holds it again; both load on ``job_accept`` and neither has a reset, so synthesis merged ``tag[8]`` into ``cand[0]``. The RTL lets the two start apart before the first job, the netlist does not, and the check compares from matching start states.
- The netlist's flops of unpacked arrays carry names that are not the RTL's word and bit (``u_p1_recover.u_route.routed_value[1][9]`` for an 8-bit value), while the first register listed as different is ``u_p1_recover.u_route.routed_address[1][0]``; pairing by such names would compare different bits. This is a reading of the names and was not proved.
- Of the 4,673 RTL registers that ``points.txt`` lists without a partner, most are members of arrays and generate blocks: 1,408 ``stored_value`` bits of the part-1 banks' entries, 960 partial-sum ``beta`` bits of the decoder, 512 each of the map builders' ``write_data`` and ``word_buffer``; on the netlist's side 2,921 registers have no partner, among them 880 ``stored_address`` and 880 ``entry_address`` bits of the same banks and 512 ``routed_hot`` bits. Differences in naming, not in logic, would give this pattern; it was not proved.
- The other differences were not traced. The bench passes in gate simulation of the same netlist (gatesim).

The help of the command suggests keeping flop names through synthesis (split nets and rename the flops before mapping); the duplicated candidate register would go with one source for both fields. Both change synthesis or the RTL, so every stage reruns; neither is done.

The last verdicts and the run's figures:

.. code-block:: text

   OPEN  routing      4 of 37 items passed, 11766 s    the router's violations by rule and layer (cut shorts, cut spacing, end-of-line keep-outs, ...)
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   OPEN  record       0 of 1 items passed, 0 s         runs/signoff.csv has no row for ucidmx

   figures: bench_ingress_llrs_per_cycle=16 bench_decode_cycles_max=523 bench_p2_latency_max=5 bench_short_stall_cycles=0
            synth_cells=2.2374e+05 die_area_um2=1.3652e+05 core_area_um2=1.3328e+05 cell_area_um2=40405 wire_length_um=3.2576e+06
            power_mw=104.61 period_ns=1 setup_slack_ns=-0.32877 hold_slack_ns=-0.36388 timed_endpoints=2.2882e+05
            exceptions=11 excepted_endpoints=538 max_delays_ns=1
   SIGNOFF FAIL ucidmx (not signed off): 5 passed; failed: gatesim, equiv, structure, placement, macros, grid, antenna, power, ir,
   corners, parasitics, sdc, constrained, exceptions; open: size, rtl, crossings, routing, drc, lvs, slack, clocks, electrical, record;
   not applicable: lock, frozen, rebuilt, levels, faults

The run ended after 11,766 s with a verdict at every check: every check that failed did so only on a pending row of commit 7e40d4a that predates route-a6 (those rows are removed since), and every other miss is open on the pending list.
The make then ran the project's own checks on route-a6's final views. By 21:32 UTC:

.. code-block:: text

   floorplan check: passed            (utilization 50.22%, revision B 55.23%, strip 64.800 um, 13 macros, 706 pins)
   SCAN SHIFT PASS 3223 bits checked  (16 chains of 2,760 to 2,761 flops)
   RESET UNKNOWNS PASS 504 cycles checked
   SLVT share: passed 31528 of 272677 cells, 11.6% against at most 35%
   leaf loop: running; part-2 latency and clock arrival not yet started

The working session ended before the make reached the last three checks, so they were run again outside make in the working checkout of commit 74ea5b0 on the same final views (``make p2-latency``, ``make clock-arrival`` and ``make leaf-loop``, 25 December from 22:08 UTC).
Their figures below were copied from the terminal into the working notes; the logs themselves were lost when the machine was replaced.

.. code-block:: text

   part-2 latency   pass   at most 5 cycles against 8 (bench_max_p2_latency_max of this run's report), 0.3 s
   clock arrival    FAIL   11 min for the three corners
     SS  6 of 13 SRAM clock pins more than 50 ps after the registers' mean:
         map 2 +78.1, channel memory +62.9, slot-buffer banks 0 to 3 +59.4, +53.8, +100.5, +121.3 ps
         clk: 43,956 registers, insertion 673.6 ps (578.5 to 867.1), skew 288.6 ps;
         port registers 671.2 ps, at most 95.1 ps from their mean
     TT  5 SRAM clock pins over, worst slot-buffer bank 3 +107.5 ps
     FF  3 SRAM clock pins over: map 2 +62.4, banks 2 and 3 +77.4 and +99.7 ps
     cfg_clk skew about 21 to 22 ps at each corner
   leaf loop        FAIL (time-out)  stopped after more than 35 min without a verdict, at 8.6 GB

The clock-arrival failures are those of the tree of cts-a6, which hangs the SRAMs' clocks late; the trial tree cts-a7 clocks them 25 to 43 ps before the free registers' median at SS.
The leaf loop was stopped to leave memory to the sign-off's DRC decks, and a check that does not end is counted as failed.
A stack trace (gdb) showed it in the first of its three reports, ``report_checks -from`` the 2,044 partial-sum registers ``-to`` the 1,984 stage registers, inside OpenSTA's search for arrivals from the ``-from`` points (``Search::findFilteredArrivals``).
The same script ended in 118 s on a clock-tree database with estimated wires (``scripts/README.rst``); what makes the routed database with its SPEF so much slower was not found.
