Back end
========

The back end holds every stored LLR until the candidate of its allocation is known and then sends it out on ``p2_`` or ``sch_``.
It consists of the slot buffer, the selector, two compactors and the report queue in the core domain, and the ring node with its two crossings in the ring domain.
The slot buffer takes one 256-bit word from ingress whenever ingress writes one, and serves the reads of the selector and the compactors in the remaining bank cycles.
The selector keeps one record for each allocation in the buffer, turns each verdict into a report and a candidate, and prefetches the first part-2 word of every candidate, so that the part-2 stream can start a few cycles after the verdict.
Each compactor has its own read pointer and packs the selected LLRs of each word into dense 16-LLR beats.

================ ==================================================================================================
module           function
================ ==================================================================================================
slot_buffer      four banks of ``fakeram7_256x256``, bank arbitration, read data return
cand_select      record queue, verdicts, candidate choice, report request, prefetch, map port arbitration, jobs, release
compactor        read pointer, map rows, compaction of one word a cycle, beats, output queue (instances ``u_p2_compactor`` and ``u_sch_compactor``)
p1_report        report queue of four entries, ALLOCS, CRC_FAILS and TRUNCS
ring_node        register ring packets, CTRL, SCRATCH, status registers
cdc_handshake    continuous toggle handshake between ``clk`` and ``cfg_clk`` (instances ``u_ctrl_crossing`` and ``u_status_crossing``)
================ ==================================================================================================

Slot buffer
-----------

Word w of the buffer lies in bank w mod 4 at row w / 4, so consecutive words fall in consecutive banks.
Each bank has one port and serves one access a cycle, in the order of the table below.
A read that loses its bank is not granted and is presented again in a later cycle.

======== ============================== ===========================================================
priority access                         reason for the order
======== ============================== ===========================================================
1        ingress write (``sb_write``)   never refused, so ingress sustains 16 LLRs a cycle
2        part-2 compactor read          the first beat after a verdict depends on it
3        selector prefetch read         prefetch is for the next allocation and can wait a cycle
4        UL-SCH compactor read          no latency requirement
======== ============================== ===========================================================

A read is granted in the cycle in which it is presented, and its data appear in the next cycle on the reader's own data bus, taken from the bank that served it through a flat AND-OR select.
Writes are sequential and at most one a cycle, so a bank is written at most once in four cycles of a full-rate stream, and a part-2 read loses at most one cycle to it.
Readers only address words below ``sb_written``, and ingress only writes words at and above it, so a read and a write of one word never meet.

Ingress computes the free space from ``sb_written`` and ``sb_release``.
The selector computes ``sb_release`` as the oldest word that either compactor may still read, from the rules below, and registers it, so it lags by one or two cycles, which only holds words longer.

=========================================== ============================================================================
state of the compactor                      oldest word still needed
=========================================== ============================================================================
busy                                        its read pointer (the next word it reads)
UL-SCH idle, record waiting                 first word of the next record
part-2 idle, allocation decided             first part-2 word of the chosen candidate, or the next record's first word when the packet is empty
part-2 idle, allocation undecided           smallest first part-2 word over the candidates
no record waiting                           ``sb_written``
=========================================== ============================================================================

A candidate whose first-part-2 entry has not arrived counts as ``sb_written``, because its first part-2 word has not been written yet.
A candidate with no part 2 counts as the next record's first word.

Selector
--------

Records
~~~~~~~

Ingress offers a record when an allocation's first LLR is accepted, and the selector takes it while it holds fewer than eight.
A record stays until both compactors have sent the last beat of its packets.
Each record is held in registers behind its own clock gate, together with the decision written for it (candidate, failed, truncated, and the part-2 and UL-SCH LLR counts).
Separate pointers name the oldest record, the next record to decide, and the next record for each compactor.
A compactor pointer that reaches a record which that compactor has already finished stops there, because that record belongs to an older allocation that the other compactor still holds.

Verdicts and reports
~~~~~~~~~~~~~~~~~~~~

Verdicts are taken in allocation order, one at a time, while an undecided record exists and the report queue has a free entry.
A truncation (``trunc_valid``) is taken like a verdict with payload 0, ``crc_ok`` low and the fallback candidate, and a decoder verdict wins when both are offered.

===== ======================================================================================================
cycle action
===== ======================================================================================================
D     ``dec_valid`` and ``dec_ready`` (or ``trunc_valid`` and ``trunc_ready``) are high, payload registered
D + 1 selecting field extracted from the payload, payload masked to its length, table and fallback registered
D + 2 candidate chosen, decision written into the record, report pushed into ``p1_report``
V     first cycle in which the report can be offered (V = D + 3)
===== ======================================================================================================

The field value takes payload bit ``select_offset`` as its most significant bit, and the candidate is bits 2v + 1 and 2v of the table when the CRC passed, and the fallback otherwise.
The stream tag of both packets is built from the record, with bit 10 set when the CRC failed or part 1 was truncated and bit 11 set for a truncation.

Prefetch
~~~~~~~~

The prefetch serves the allocation that is next for the part-2 compactor.
For each candidate it takes the allocation's entry from that map builder's first-part-2 queue and then reads, as soon as each is written, three items.

======================== ================================================== ==============================
item                     condition to read                                  kept
======================== ================================================== ==============================
first part-2 word        ``sb_written`` is past the word                    256 bits
its map row              ``map_written`` is past the row                    the word's 32 class bits, their count
next map row             the word is the last of its row, and that row is   128 bits and four counts
                         written
======================== ================================================== ==============================

When the word is not the last of its row, the next row kept is the word's own row.
The kept row is the row of the word after the first, so the part-2 compactor can read that word without waiting for a map read.
After the verdict only the chosen candidate is read further.
When the part-2 compactor takes the job, the prefetch moves to the next allocation.
An entry that has not arrived by then is owed, and it is dropped when it arrives, so the four queues stay in step with the records.

Jobs
~~~~

The part-2 job is offered when the record is decided and the chosen candidate's prefetch is complete, or at once when its part-2 count is zero.
It carries the prefetched word, its class bits and count, the next row and the part-2 LLR count, all selected from the four candidates by a flat one-hot AND-OR select.
The next row is not waited for when the packet ends within the first word, because that row may belong to an allocation that has not been sent.
The UL-SCH job is offered when the record is decided, and starts at the allocation's first word with a count of stored LLRs minus the chosen candidate's part-2 LLRs.

Map ports
~~~~~~~~~

Each map builder has one read port, and the selector arbitrates it between the prefetch, the part-2 compactor and the UL-SCH compactor, in that order, when they address that builder.
A read is granted when the builder's ``map_read_ready`` is high, and its data appear on the builder's ``map_data`` in the next cycle, where only the granted reader takes them.

Verdict to first part-2 beat
----------------------------

The table counts the cycles from V, the cycle in which the report is first offered, for an allocation whose prefetch completed before the verdict, with the part-2 compactor idle and ``p2_ready`` high.

======= ===================================================== ====================================================
cycle   prefetched first word                                 word after it
======= ===================================================== ====================================================
V       job offered, compactor idle, job accepted at the end
V + 1   word stage holds the word and its shift amounts       read presented and granted
V + 2   compaction stages of 1, 2 and 4 lanes                 read data from the bank, shift amounts computed
V + 3   compaction of 8 and 16 lanes, written to the queue    word stage
V + 4   merged into the beat buffer                           compaction of 1, 2 and 4 lanes
V + 5   beat in the output register, ``p2_valid`` high        compaction of 8 and 16 lanes, queue
V + 6                                                         merged into the beat buffer
V + 7                                                         beat in the output register, ``p2_valid`` high
======= ===================================================== ====================================================

The first beat is therefore offered at V + 5 when its 16 LLRs (or the whole packet) lie in the prefetched word, and at V + 7 when they need the next word too.
A write to the next word's bank in cycle V + 1 delays that read by one cycle, giving V + 8.
The bound of 8 cycles in UCIDMX interface, section Timing at the ports, therefore holds when the prefetch completed before the verdict (the chosen candidate's first part-2 word and its map rows were written and read) and the first beat's LLRs lie in the prefetched word and the word after it.
A first beat that needs a third word is offered one cycle later for each further word, and a part 2 whose first LLRs are spread over many words cannot meet the bound with any beat of 16.

Compactor
---------

The compactor is instantiated twice, with ``SELECT_CLASS`` 1 for part 2 (map bit 1 selects an LLR) and 0 for UL-SCH (map bit 0 selects it).
It takes one job at a time, reads words from the job's first word upward, and stops reading at the word that completes the job's LLR count.
Padding lanes after an allocation's last stored LLR are counted as UL-SCH by the map, and the beat buffer drops them because they lie beyond the count.

========== =========================================================================================================
stage      function
========== =========================================================================================================
launch     next word is written, its map row is at the head of the row queue, and a queue credit is free (a word with no selected LLR is skipped without a read)
read       slot-buffer access, prefix count of the unselected lanes below each lane from the word's class bits
word       word, selected lanes, shift amount of each lane (5 bits) and selected count, behind a clock gate
low        compaction steps that move lanes down by 1, 2 and 4 lanes, behind a clock gate
queue      compaction steps of 8 and 16 lanes, then four queue entries of 32 lanes and a count, each behind a clock gate
merge      beat buffer of 48 lanes, new lanes placed after the buffered ones, one beat of 16 taken when 16 are buffered or the packet is complete
output     output register and one spare entry, each behind a clock gate
========== =========================================================================================================

A lane moves down by the number of unselected lanes below it, in steps of 1, 2, 4, 8 and 16 taken from the low bit up.
Lanes never collide in this order, because two selected lanes keep their order and the difference of their shifts is smaller than their distance.
A word is merged only when at most 15 lanes remain in the buffer after the beat of that cycle, so a word of 32 selected LLRs takes two cycles and the stream runs at 16 LLRs a cycle.
The launch stage allows at most four words between launch and merge, and a credit returns when the merge takes a word.
Map rows are read ahead into a queue of two rows, so a word whose row is at the head can be launched in every cycle.
The launch stage subtracts each word's selected count from the job's count and stops after the word that reaches zero, so no word beyond the packet is read.
The last beat carries ``count`` 0 to 16 and ``last``, and a job with a count of zero sends one beat with ``count`` 0, data 0 and ``last``.
Every lane at and above ``count`` is zero, because the buffer holds zeros above its filled lanes.

``p2_ready`` and ``sch_ready`` only choose between the output register and the spare entry, and the merge stage sees the registered occupancy, so the ready inputs drive one multiplexer level and the clock-gate enable of the output register.

Report queue
------------

``p1_report`` is a shift queue of four entries, with the head in entry 0 driving the ``rpt_`` ports directly.
A push from the selector goes to the first free entry after this cycle's pop, and ``dec_ready`` is held low while the last entry is full.
The counters count transfers on ``rpt_`` and are cleared by the core reset.

========== ===========================================================
counter    counts every report sent
========== ===========================================================
ALLOCS     of any kind
CRC_FAILS  with ``rpt_crc_ok`` low (truncated reports included)
TRUNCS     with tag bit 8 set
========== ===========================================================

Ring node
---------

A packet is processed in the cycle in which it is accepted.
A write or read with hop count 0 accesses the register and is replaced by a response, a write or read with a higher hop count is passed on with the count lowered by one, and any other packet is passed on unchanged.
The node holds an output register and one spare entry, and ``ring_in_ready`` is high while the spare entry is empty.
With ``ring_out_ready`` high every packet leaves one cycle after it is accepted.
When the downstream node stops, one further packet is taken into the spare entry, and ``ring_in_ready`` then stays low until the output register empties.
The spare entry keeps ``ring_in_ready`` a register output, because a ready that followed ``ring_out_ready`` within the cycle would chain through every node of the ring and could not meet the 2 ns port budgets.

Writes to read-only and unused addresses are ignored, and the response carries the register's value after the access, 0 for an unused address.

Crossings
---------

``cdc_handshake`` carries a word from its source clock to its target clock and repeats continuously.

====== ============== =============================================================================
side   register       behaviour
====== ============== =============================================================================
source held word      loaded with ``source_data`` when the synchronized acknowledge equals the request, never reset
source request        toggled with every load, cleared by ``source_reset``
target acknowledge    set to the synchronized request when the two differ, cleared by ``target_reset``
target target_data    loaded with the held word at the same edge, cleared by ``target_reset``
====== ============== =============================================================================

Request and acknowledge each pass a ``sync_2ff``.
The held word changes only at a load, and the target samples it only two or three target edges after the request toggled, so it is stable for at least two target cycles when it is sampled.
The paths from the held word to ``target_data`` cross between asynchronous clocks and are not timed.
Their safety rests on that stability, which a check of the crossing compares at every sample with the held word of one target cycle earlier.

========== ======= =============== ===================================== =============
crossing   width   source clock    source reset                          target reset
========== ======= =============== ===================================== =============
CTRL       1       ``cfg_clk``     ring reset                            core reset
status     100     ``clk``         ring reset synchronized to ``clk``    ring reset
========== ======= =============== ===================================== =============

The status word is STATUS (4 bits), ALLOCS, CRC_FAILS and TRUNCS, taken together from core registers.
A sample is loaded every round trip, which takes at most three ``cfg_clk`` and three ``clk`` cycles, and it is visible in the ring node at most three ``cfg_clk`` cycles after it was loaded, well inside the bound of 40 ``clk`` plus 8 ``cfg_clk`` cycles in UCIDMX interface, section Registers.

The source side of the status crossing is reset by the ring reset, not by the core reset.
A source reset withdraws a pending request, and a target on the slower clock could still act on it after a short core reset has ended and the source has loaded a new word.
The core reset therefore never touches this crossing, and the crossing carries the reset values of the core registers while the core is in reset.
The CTRL crossing has the slow clock on its source side, so its target resets and recovers within a few ``clk`` cycles, while a ring reset of at least 8 ``cfg_clk`` cycles outlasts every request in flight.
Its ``target_data`` is the core's copy of ``enable``, cleared by the core reset and restored by the next handshake.

Resets
------

Each reset passes a ``reset_sync`` of two flip-flops in the domain that uses it, so assertion and release both take effect at a clock edge.
While ``test_mode`` is high, ``reset_sync`` passes the inverted port straight through.

======================= ========================== =========== ==============================================================================
reset                   instance                   clock       clears
======================= ========================== =========== ==============================================================================
core reset              ``u_core_reset_sync``      ``clk``     every core unit, the status sample register and the core's copy of ``enable``
ring reset              ``u_ring_reset_sync``      ``cfg_clk`` the ring node (CTRL to 1, SCRATCH, packets held), the CTRL crossing's source and the status crossing's target
ring reset in the core  ``u_ring_reset_core_sync`` ``clk``     the status crossing's source
======================= ========================== =========== ==============================================================================

The core reset holds ``in_llr_ready``, ``in_desc_ready``, ``p2_valid``, ``sch_valid`` and ``rpt_valid`` low, and the ring reset holds ``ring_in_ready`` and ``ring_out_valid`` low.
Every ``valid`` and ``ready`` output is ANDed with the inverse of its domain's synchronized reset after its register, so none is high in the cycle in which the reset takes effect.
Every clock gate has the synchronized reset ORed into its enable, so registers behind a gate see the edge that resets them.
The data registers of the back end have no reset, and every valid bit, pointer and counter has a synchronous one.

Clock gates
-----------

================ ============================================= =============================================
unit             registers                                     enable
================ ============================================= =============================================
compactor        word stage, low stage, each queue entry        a word arrives, a word moves on, the entry is written
compactor        head row, next row                             job start, row pop or arrival
compactor        output register, spare entry                   output register free or taken, beat to the spare
cand_select      each record (fields), each record (decision)   record pushed, record decided
cand_select      verdict registers, field registers             verdict accepted, first verdict stage
cand_select      each candidate's word, class bits, next row    prefetch data arriving
p1_report        each queue entry                              push into it, or pop
================ ============================================= =============================================

All gates are ``clock_gate`` instances with ``scan_en`` as test enable.
