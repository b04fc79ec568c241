Stream rate
===========

Runs of the bench's stream-rate check (commit bcdbf06): case ``stream_rate`` in run ``ulsch_lead``, whose last allocation of each play must offer one beat a cycle on the stream that carries all of its stored LLRs (``tb/README.rst``, section Runs).
No RTL changed with it.

Run rate-37
-----------

The bench was built with the sign-off's own Verilator command and options (the command line that ``signoff run --only bench`` wrote beside its build log), once on the RTL of bcdbf06 and once for each one-line fault below, each made in a copy of ``rtl/compactor.sv`` outside the repository.
Each build ran ``+test=ulsch_lead +seed=3``, and every build with a fault also ran the other eleven runs of ``design.json`` with their seeds.
The first fault is the one that passed every run before this check; the other four are further faults of the same launch and ring-entry conditions, tried to see what the check reaches.

======================================================= =================================== ====================================
fault in ``rtl/compactor.sv``                           run ``ulsch_lead``                  other eleven runs
======================================================= =================================== ====================================
none                                                    28 ``sch_`` beats in 28 cycles,     --
                                                        28 ``p2_`` beats in 28 cycles, pass
line 432, ``|| (halves_next != 2'd3 ...`` turned into   28 beats in 41 cycles on each       all pass
``&&``, so a word is read only when the word stage will stream, fails
be empty
line 432, ``!dense_next_valid || room_next`` turned     28 beats in 41 cycles on each       all pass
into ``&&``                                             stream, fails
line 426, ``room_next`` with ``< 7'd32`` for            28 beats in 34 cycles on each       all pass
``<= 7'd32``                                            stream, fails
line 449, ``dense_move`` with ``< 7'd48`` for           28 beats in 28 cycles, passes       fail: backpressure, release,
``<= 7'd48``                                                                                reset_both
line 431, ``halves_next == 2'd0`` turned into           ``p2_`` data of ``ulsch_lead``       not run
``== 2'd3``                                             allocation 0 wrong from beat 5,
                                                        fails
======================================================= =================================== ====================================

So three of these faults change only the cycles of the streams, and the stream-rate check is the only run that fails on them.

Run fn-37
---------

``signoff run signoff/ucidmx.toml --only lock,design,bench,coverage,mutants -j 12`` on commit bcdbf06 (the subset that ``make ci`` runs), 8 min 11 s: lock 2 of 2, design 14 of 14, bench 17 of 17, coverage 3 of 3 (98.92% of lines, 97.66% of branches) and mutants 2 of 2 (30 of 30 caught over all modules, 20 of 20 in control logic; 18 set aside by the check's rule and redrawn) pass.
Figures: ``bench_ingress_llrs_per_cycle`` 16, ``bench_decode_cycles_max`` 523, ``bench_p2_latency_max`` 5, ``bench_short_stall_cycles`` 0.

Not run: gatesim with the new case, because it needs the synthesized and the final netlist, and this machine held no flow results when these runs were made; the rest of the sign-off.
