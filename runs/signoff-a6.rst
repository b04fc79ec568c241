signoff-a6
==========

The sign-off step of the ``make signoff`` of route-a6 (``signoff run signoff/ucidmx.toml -j 8`` in the fresh clone of commit 7e40d4a, started at 18:02 UTC), on route-a6's database and GDS: the frozen RTL, its first pass however dirty.
The clone does not sit beside the specification's lock files, so the lock check reports not applicable there; it passes in the working checkout (run early-a6).
The pending list of that commit still held rows of checks that now pass, and the command fails each such row ("nothing fails under the pending row: remove the row"); the rows are removed in the list that follows this record.

Verdicts printed so far, with the time since the run started:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         there is no ../shared/lock, so nothing was compared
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

The ``rtl`` differences were traced in part, on the run's final netlist (``layout/final.v``) and its ``rtl/points.txt``:

- ``sch_tag[8]`` is driven, through a buffer chain, by ``u_sch_compactor.cand[0]``. In the RTL the compactor's ``tag`` register holds the job's candidate in bits 9 and 8 and its ``cand`` register holds it again; both load on ``job_accept`` and neither has a reset, so synthesis merged ``tag[8]`` into ``cand[0]``. The RTL lets the two start apart before the first job, the netlist does not, and the check compares from matching start states.
- The netlist's flops of unpacked arrays carry names that are not the RTL's word and bit (``u_p1_recover.u_route.routed_value[1][9]`` for an 8-bit value), while the first register listed as different is ``u_p1_recover.u_route.routed_address[1][0]``; pairing by such names would compare different bits. This is a reading of the names and was not proved.
- The other differences were not traced. The bench passes in gate simulation of the same netlist (gatesim).

The help of the command suggests keeping flop names through synthesis (split nets and rename the flops before mapping); the duplicated candidate register would go with one source for both fields. Both change synthesis or the RTL, so every stage reruns; neither is done.
