rtl-names
=========

Two RTL changes that let the sign-off's ``rtl`` check pair the synthesized netlist's registers with the RTL's, on branch ``rtl-names`` (commits 9bda60f and 9565cb2).
The function is unchanged, and the bench passes on the new RTL.

Causes and changes
------------------

The ``rtl`` check of run signoff-a6 found ``sch_tag[8]`` different from the RTL.
In the RTL the compactor's ``tag`` register held the job's candidate in bits 9:8 and its ``cand`` register held it again.
Both loaded on ``job_accept`` and neither had a reset, so synthesis merged ``tag[8]`` into ``cand[0]``, while the RTL lets the two copies start apart before the first job.
The compactor now loads the candidate into ``tag[9:8]`` alone and reads ``cand`` from there.
The part-2 job fields of ``cand_select`` had the same pair (``p2_cand_held`` and ``p2_tag_held[9:8]``), which is now one register as well.

The front end turned 56 unpacked register arrays into memories, which Yosys widened and mapped to flip-flops named after the widened word.
``routed_value`` (16 words of 8 bits) came out as ``routed_value[0][0]`` to ``routed_value[1][63]``, for example, so a name in the netlist did not give the RTL's word and bit.
The arrays are in ``p1_recover``, ``p1_route``, ``p1_copy``, ``p1_deinterleave``, ``cand_select``, ``polar_dec``, ``polar_sorter`` and ``polar_verdict``, and the largest are the decoder's partial sums and stage registers.
All of them are now packed vectors with the word index first (``logic [15:0][7:0] routed_value``).
The elaborated RTL of the new synthesis has no memory left.

How it was run
--------------

``make synth`` was run on the RTL of 9565cb2 and, for the comparison, on that of 6716718 (the frozen RTL), with the flow of 6716718 in both cases.
The ``rtl`` check compares the netlist of ``files.odb`` with the RTL, so each synthesized netlist was read into a database of its own without placement or scan, with ``read_lef``, ``read_verilog``, ``link_design`` and ``write_db`` in OpenROAD, and given to ``signoff run signoff/ucidmx.toml --only rtl`` in place of the final database.
The figures below are therefore for the synthesized netlist and not for a routed one.

============================ ============================ ============================ ============================
item                         signoff-a6 (route-a6)        signoff-rtl-base (6716718)   signoff-rtl-1 (9565cb2)
============================ ============================ ============================ ============================
netlist                      routed, with scan            synthesized                  synthesized
outputs different            1 of 418 (``sch_tag[8]``)    1 of 418 (``sch_tag[8]``)    0
register next states         4,699 of 43,780              4,699 of 43,774              80 of 45,081
SRAM inputs different        36                           36 of 1,963                  0
RTL registers with no pair   1,564                        1,526                        35
netlist registers no pair    not read                     909                          0
lines of ``points.txt``      not read                     7,428                        409
items passed                 3 of 6                       3 of 6                       5 of 6
time                         1,262 s                      1,561 s                      1,333 s
============================ ============================ ============================ ============================

Synthesized cells, from ``signoff run --only size``, are 224,612 on 9565cb2 (run signoff-size-1) against 223,744 on 6716718 (run signoff-size-base), with 44,183 registers in both, so the limit of 225,000 is kept with 388 cells to spare.
Both runs also fail the ``ucidmx:size`` row of the pending list, under which nothing fails since the limit was raised to 225,000.

What remains
------------

The 35 registers of the RTL with no pair are copies of bit 0 of a symbol-placement pattern.
They are ``pattern[0]`` and ``pattern[16]`` of the five ``symbol_placement`` instances (in the descriptor queue these go by the net that they drive, bits 10 and 26 of ``incoming``), ``held_pattern[0]``, ``[16]``, ``[32]`` and ``[48]`` of each map builder, bits 10 and 26 of both ``allocation_entry`` registers of the descriptor queue, and ``picked_pattern[0]`` of the five ``chunk_classifier`` instances.
``symbol_placement`` loads ``pattern`` from ``multiples``, whose bit 0 is always 1, and no copy has a reset.
Synthesis therefore replaced each of these registers by the constant 1, while in the RTL each can hold 0 until its first load.
The 80 registers whose next states differ are the ``staged_elements`` of the five chunk classifiers, which shift ``picked_pattern`` into their marks.
A change in the same spirit as the two above would hold bit 0 of a pattern as a constant in every module on that path, and it has not been made or run.

``points.txt`` also lists 294 registers as undecided, most of them ``dense_data`` bits of the two compactors (203), the copy's ``write_data`` (32), registers of ingress (24) and the part-1 banks' entries (16).
The check reports only the 80 above as different.

Function checks
---------------

Run signoff-function-1 (``signoff run signoff/ucidmx.toml --only lock,design,bench,coverage,mutants -j 4``) on 9565cb2:

.. code-block:: text

   PASS  design       14 of 14 items passed, 10 s
   PASS  bench        16 of 16 items passed, 178 s
   PASS  coverage     3 of 3 items passed, 227 s
   PASS  mutants      2 of 2 items passed, 834 s
           note: survivor 3 (all): rtl/polar_dec.sv:830: u_polar_dec.partial_sums[8].beta[259] stuck at 0 in
           'fetch_hot[step] & beta[path][step * LANES + lane]', in the logic of u_polar_dec.beta_window

Coverage is 98.9% of lines and 97.6% of branches.
The draw caught 29 of 30 mutants and 20 of 20 in control logic, with 18 set aside by rule and redrawn.
The packed declarations changed the draw, and survivor 3 is new.
Bit 259 of the level-8 partial sums is bit 3 of path 1, which a g pass of a 512-bit code reads, so the mutant changes the LLRs of a list path that the bench's cases never let reach the output.
No test answers it yet. It needs a noisy case of N 512, which the model would have to generate.
``python3 -m model.selftest`` passed 24 of 24.

Not run
-------

Gate simulation, ``equiv``, ``structure`` and every later stage were not run on the new RTL, and neither was the ``rtl`` check on a placed or routed database of it.
The lock check was not applicable, because the worktree does not sit beside the specification's lock files.
The comment on ``SYNTH_MEMORY_MAX_BITS`` in ``flow/config.mk`` still names register arrays above the memory guard, which no longer exist, and the setting was left as it is so that the synthesis of this record stays current.

Constant pattern bit
--------------------

Commit 43029e1 removes the 35 registers that had no pair.
``symbol_placement`` now holds ``pattern`` as bits 15:1 only, the descriptor queue, ``ingress`` and the map builders pass those 15 bits along, and ``chunk_classifier`` rebuilds the pattern as ``{picked_pattern, 1'b1}``.
The function is unchanged, because every load of a pattern set bit 0 before.
Commit c3adf9b also drops the ``SYNTH_MEMORY_MAX_BITS`` override from ``flow/config.mk``.
The largest memory that synthesis still infers is a 160-bit ROM, so the flow's default guard of 4,096 bits applies again.

``make synth`` was run on 43029e1 with that flow, and the netlist was read into a database as before.
The ``rtl`` check (run signoff-rtl, ``-j 1``) reports:

.. code-block:: text

   registers pass 45072 of 45081 registers' next states proved equal to the RTL
   random    pass 0 differences from the RTL in 64 random runs of 20000 cycles
   note: not a full proof: 9 of 136444 compare points rest on 20000 random cycles

============================ ============================ ============================
item                         signoff-rtl-1 (9565cb2)      signoff-rtl (43029e1)
============================ ============================ ============================
outputs different            0 of 418                     0 of 418
register next states         80 of 45,081 different       0 of 45,081 different, 9 not proved
SRAM inputs different        0 of 1,963                   0 of 1,963
RTL registers with no pair   35                           0
lines of ``points.txt``      409                          9
items passed                 5 of 6                       7 of 8
time                         1,333 s                      1,733 s
============================ ============================ ============================

The 9 points left to random simulation are ``classed_spare[36]``, ``input_left[0]``, ``pop_lanes[0]`` and ``skid_lanes[5]`` of ingress, bits 17 to 20 of the part-2 compactor's ``merge_remaining`` and the decoder's ``compute_count[1]``.
The one failing item is the pending row itself, because nothing fails under ``ucidmx:rtl`` on this netlist.
The row stays until a routed database of this RTL has been checked, since route-a6 is still of the frozen RTL.

The ``size`` check (run signoff-size) gives 224,106 synthesized cells against 224,612 on 9565cb2, with 204,119 logic cells (204,274 before) and 44,183 registers in both.

Run signoff-function (``--only lock,design,bench,coverage,mutants -j 3``) on 43029e1 with the case files of f9c884f passed design, bench (16 of 16), coverage (98.9% of lines, 2,546 of 2,574, and 97.6% of branches, 948 of 971) and mutants.
The lock check was not applicable, as before.
Survivor 3 of the earlier draw (``partial_sums[8].beta[259]`` of ``polar_dec`` stuck at 0) is now caught by crc_fail, so the draw caught 30 of 30 and 20 of 20 in control logic, with 18 set aside by rule and redrawn.
The catch comes from a new last allocation of the crc_fail case, a noisy part 1 of N 512 (A 53, E 600, noise sigma 2.0).
The generator takes the first noise draw whose report changes when the model's decoder reads partial sum 3 of path 1 as 0 in the root's g pass (``MisreadDecoder`` in ``model/make_cases.py``).
With the mutant bench of signoff-function-1 and the new case files, crc_fail and ring fail at report 15 with ``crc_ok`` low, and the payload is the one that the model gives under the fault.
Without the mutant both pass.
The eleven bench runs take 26.3 s in all against 24.0 s in signoff-function-1 (crc_fail 1.6 s from 0.9 s).
``python3 -m model.selftest`` passed 24 of 24.

Gate simulation, ``equiv``, ``structure``, the ``rtl`` check on a placed or routed database of 43029e1, and ``.ci/run`` were not run.
The note in the bench's surviving-mutant table that the ``saved_mask`` mutant times out at report 14 of 15 comes from the crc_fail case before it had 16 allocations, and that mutant was not run again.

Descriptor staging
------------------

On the clock-tree stage of run cts-p3, setup repair at SS stopped at -192.7 ps on the enable of ``u_ingress.descriptors.code_slot[3].mask_word[14].word_gate``.
The enable was decoded from ``accept`` and the beat count, and ``accept`` comes from ``in_desc_valid`` and ``in_desc_ready`` on the west edge.
The 4,096 mask registers of the code slots are placed in the east beside the decoder, so the enable crossed about 240 µm to a gate whose clock arrives near the leaf level and whose setup (ICGx4) is about 107 ps at SS.
The input delay of the west pins left that path no room.
Pass-2's tree p2c had stopped on the same path at -167 ps, with an OAI21x1 driving 240 µm at 677 ps of slew.

Commit 4b651e8 moves slot 3's write side one cycle behind the port.
The word strobes of slot 3 are registered at the port (``word_held``, beat 8 + w accepted), and so are n and A (``log_held``, ``payload_held``).
``word_held[0]`` also loads the slot's head, and ``word_held[15]`` sets ``slot_full[3]``, at the same edge that writes the last word, so the entry cannot move toward slot 0 before it is complete.
The data comes from ``count_beat``, the register of the accepted beat that already fed the element counts.
No new register has the same next state as an existing one, because synthesis would merge such a pair and leave the ``rtl`` check with a register that has no pair (see Causes and changes).
``code_count``, ``code_tail`` and ``in_desc_ready`` still follow the commit at the port, so the handshake and the reservation of an entry for beat 0 are unchanged.

The only change seen outside the queue is ``code_valid``, which rises 4 cycles after the last beat with an empty queue instead of 3, and the ingress document now says so.
The preparation window of the interface does not depend on the code slots, and the decoder and the truncation read them only after a part 1 has been recovered.
Slot 3 is still empty well before the next descriptor writes its word 0.
With a commit in cycle T, the next beat 0 can be accepted in cycle T + 2 at the earliest, so word 0 is written at the end of cycle T + 11.
Slot 3 is full in cycle T + 2 and empty from cycle T + 3 whenever at most three entries are counted, which the acceptance of beat 0 requires.

The change was checked first with a scratch testbench of ``descriptor_queue`` alone (not committed), which sends descriptors with a distinct value in every word and compares the head's n, A and mask words with them on every pop.
It passed with pops and with the queue held full for 400 cycles, and it measured ``code_valid`` at 4 cycles after the last beat on the main branch's RTL and 5 on 4b651e8, counted from the cycle of the beat (the ingress document counts from the edge that takes it).
With ``slot_full[3]`` set from the commit at the port again, while the words still load a cycle late, it reported mismatches from the first entry on.

================================ ============================== ==============================
item                             main (0c5b6c3)                 4b651e8
================================ ============================== ==============================
synthesized cells                224,106 (run signoff-size)     224,809 (run signoff-size)
logic cells                      204,119                        204,624
registers                        44,183                         44,225
``code_valid`` after last beat   3 cycles                       4 cycles
================================ ============================== ==============================

The 42 new registers are the 26 above and the 16 bits of ``count_beat`` that the element counts did not read, which synthesis had removed.
The cell count of 4b651e8 is from ``make synth`` on this branch, and the one of main from the synthesis of 43029e1 recorded above, whose RTL main carries.
The 505 additional logic cells were not traced.

Run signoff-function (``signoff run signoff/ucidmx.toml --only lock,design,bench,coverage,mutants -j 3``) on 4b651e8 passed design (14 of 14), bench (16 of 16, 200 s), coverage (98.9% of lines, 2,551 of 2,579, and 97.6% of branches, 948 of 971) and mutants (30 of 30, and 20 of 20 in control logic, 749 s).
No mutant of the draw lies in the new lines.
The lock check was not applicable, because the worktree does not sit beside the specification's lock files.
``python3 -m model.selftest`` passed 24 of 24.

The synthesized netlist of 4b651e8 was read into a database as before and given to the ``rtl`` check (run signoff-rtl, ``-j 2``, 1,343 s).
It found no difference, with 418 of 418 outputs, 1,963 of 1,963 SRAM inputs and 45,115 of 45,123 register next states proved equal, and 0 differences in 64 random runs of 20,000 cycles.
The 8 points left to random simulation are those listed above, less ``classed_spare[36]``.
The one failing item is again the pending row ``ucidmx:rtl``, under which nothing fails on a synthesized netlist.

Not run or not covered
~~~~~~~~~~~~~~~~~~~~~~

Placement, the clock tree and timing were not run on 4b651e8, so the slack of the new paths is not known.
These are the paths from the port to ``word_held`` and ``count_beat`` and from those registers across the core to the gates and registers of slot 3.
Nothing holds ``count_beat`` at the west edge, and it now drives the 1,024 mask registers of slot 3 as well as the element-count adder.
Gate simulation, ``equiv``, ``structure`` and ``.ci/run`` were not run.
The bench cannot see a commit into slot 3 that comes one cycle early, which the scratch testbench caught.
Only word 15 would then be stale, and that word holds bits 448 to 511 of ``code_pc_mask``, which are 0 in every descriptor of the interface (parity-check bits exist only for K from 18 to 25, where N is at most 256).

Routed database of pass-4
~~~~~~~~~~~~~~~~~~~~~~~~~

The ``rtl`` check ran on pass-4's routed database of the frozen RTL, the final database of route-p4-td3 with its scan chains, clock tree, repair buffers and lockup latches (run signoff-rtl-p4, ``signoff run signoff/ucidmx.toml --only rtl -j 2``, 27 December, 1,837 s).
Every item passed but the pending row: the same port bits, 418 of 418 outputs, 45,115 of 45,123 register next states, 44,533 of 44,533 clocks and edges and resets and sets, and 1,963 of 1,963 SRAM inputs proved equal to the RTL, and 0 differences in 64 random runs of 20,000 cycles.
The check compared with ``scan_en`` at 0 and left the 16 ``scan_out`` ports out, and 8 of 136,570 points rest on the random runs (``u_ingress.input_left[0]``, ``u_ingress.pop_lanes[0]``, ``u_ingress.skid_lanes[5]`` and five more).
The pending row ``ucidmx:rtl`` was removed, since nothing fails under it.
The route of that database is not clean (22,693 router violations), which the check does not read; the check has not run on a database of pass-5.
