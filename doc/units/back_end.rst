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
compactor        read pointer, map rows, compaction of one half-word a cycle, merge ring, beats (instances ``u_p2_compactor`` and ``u_sch_compactor``)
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
The selector computes ``sb_release`` as the oldest word that either compactor may still read, from the rules below, in three registered steps: each candidate's need, the part-2 and UL-SCH needs, and the release.
The release therefore lags by up to three cycles, which only holds words longer, because every need only grows.
A first-part-2 entry is taken into the candidate's registered need in the cycle in which it arrives, because its word can already lie below ``sb_written``.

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
D + 1 selecting field extracted from the payload and its value registered, payload masked to its length
D + 2 candidate chosen from the table or the fallback, its part-2 count selected and registered
D + 3 decision written into the record, report pushed into ``p1_report``
V     first cycle in which the report can be offered (V = D + 4)
===== ======================================================================================================

The field value takes payload bit ``select_offset`` as its most significant bit, and the candidate is bits 2v + 1 and 2v of the table when the CRC passed, and the fallback otherwise.
The stream tag of both packets is built from the record, with bit 10 set when the CRC failed or part 1 was truncated and bit 11 set for a truncation.

Prefetch
~~~~~~~~

The prefetch serves the allocation that is next for the part-2 compactor.
For each candidate it takes the allocation's entry from that map builder's first-part-2 queue and then reads, as soon as each is written, three items.

======================== ================================================== =====================================
item                     condition to read                                  kept
======================== ================================================== =====================================
first part-2 word        ``sb_written`` is past the word                    256 bits
its map row              ``map_written`` is past the row                    the word's 32 class bits and their count, the next word's 32 class bits
next map row             the word is the last of its row, and that row is   the 32 class bits of its word 0
                         written
======================== ================================================== =====================================

Only the class bits of the first word and of the word after it are kept, so the part-2 compactor can read the word after the first without waiting for a map read.
After the verdict only the chosen candidate is read further.
When the part-2 compactor takes the job, the prefetch moves to the next allocation.
An entry that has not arrived by then is owed, and it is dropped when it arrives, so the four queues stay in step with the records.

Jobs
~~~~

The part-2 job is offered in the cycle after the record is decided and the chosen candidate's prefetch is complete, or after the record is decided when its part-2 count is zero.
The offer and the job's fields (count, tag, candidate and the one-hot select of the candidate's prefetched word) are registered in the cycle in which these conditions hold, so the record select by ``p2_next`` stays out of the compactor's accepting cycle; the offer drops for the cycle after each accept, while the fields are taken from the next record.
The conditions only rise while ``p2_next`` stays, so the registered offer is never stale.
It carries the prefetched word, its class bits and count, the next word's class bits and the part-2 LLR count, all selected from the four candidates by a flat one-hot AND-OR select.
The next word's class bits are repeated in all four lane groups of ``p2_job_row``, so the compactor finds them in the group of that word and counts them itself when it takes the job.
``p2_job_row_counts`` is driven with zeros and not used by the compactor.
The next word's class bits are not waited for when the packet ends within the first word, because the next row may belong to an allocation that has not been sent.
The UL-SCH job is offered when the record is decided, and starts at the allocation's first word with a count of stored LLRs minus the chosen candidate's part-2 LLRs.

Map ports
~~~~~~~~~

Each map builder has one read port, and the selector arbitrates it between the prefetch, the part-2 compactor and the UL-SCH compactor, in that order, when they address that builder.
A read is granted when the builder's ``map_read_ready`` is high, and its data appear on the builder's ``map_data`` in the next cycle, where only the granted reader takes them.

Verdict to first part-2 beat
----------------------------

The table counts the cycles from V, the cycle in which the report is first offered, for an allocation whose prefetch completed before the verdict, with the part-2 compactor idle and ``p2_ready`` high.

======= ============================================================ ============================================================
cycle   prefetched first word                                        word after it
======= ============================================================ ============================================================
V       offer conditions hold, offer and fields registered
V + 1   job offered and accepted, word stage loaded at the end
V + 2   low half compacted                                           read presented and granted
V + 3   low half in the packed stage and merged, high half compacted read data from the bank, loaded into the word stage
V + 4   low half in the ring, ``p2_valid`` high if it completes a    low half compacted
        beat, high half merged
V + 5   high half in the ring                                        low half merged
V + 6                                                                low half in the ring, high half merged
V + 7                                                                high half in the ring, ``p2_valid`` high
======= ============================================================ ============================================================

The first beat is offered at V + 4 when its 16 LLRs (or the whole packet) lie in the low half of the prefetched word, at V + 5 when they lie in that word, and at V + 6 or V + 7 when they need the low or high half of the next word.
A write to the next word's bank in cycle V + 2 delays that read by one cycle, giving at most V + 8, and only one such write can occur, because writes are sequential and both halves come from one read.
The bound of 8 cycles in UCIDMX interface, section Timing at the ports, therefore holds exactly under these conditions:

- the part-2 compactor has sent the last beat of every earlier allocation, and ``p2_ready`` is high,
- before the verdict the selector had read the chosen candidate's first part-2 word and the class bits of that word and of the word after it (both written to the slot buffer and to the map),
- the first 16 part-2 LLRs of the allocation, or all of them when there are fewer, lie in the first part-2 word and the word after it.

A first beat that needs a third word has no stated bound.
Each further word and map row is read through a bank or map port that ingress writes, map writes and the UL-SCH compactor's reads can take in the same cycles, so the delay depends on that traffic as well as on the halves that hold selected LLRs.

At the ports, the second condition needs the stored LLRs up to the end of the word after the first part-2 word to have been accepted at least 12 cycles before V, for the reasons below.
Ingress writes a word in the fourth cycle after the cycle in which the beat that completes it is accepted, or in the fifth for the rest of an allocation's final beat (Ingress, section Word packing), and the prefetch can read it from the next cycle.
Before the verdict the prefetch reads the first words of all four candidates through one port, one a cycle and the lowest candidate first, and an ingress write into the same bank can take one more cycle.
Consecutive words lie in consecutive banks, so such a write needs the jump of an allocation's first word to a multiple of 4, and only one allocation can start in that time.
The chosen word is therefore read at most 10 cycles after its beat was accepted, and it is held 2 cycles after the read.
The map rows are read through each builder's own port once ``map_written`` has passed them, the row of the first word first and, when that word ends its row, the next row in the cycle in which the first is held, and each is held 2 cycles after its read.
The first row must therefore be written at least 4 cycles before V and the next row at least 2, plus one cycle for each map write that takes the builder's port meanwhile.
The part-2 compactor's reads win over the prefetch, so the interface also asks for the earlier packets to have ended 12 cycles before V.
The top-level bench of ``signoff run signoff/ucidmx.toml --only design,bench`` reports the largest verdict-to-first-beat count as figure ``bench_p2_latency_max``.

Compactor
---------

The compactor is instantiated twice, with ``SELECT_CLASS`` 1 for part 2 (map bit 1 selects an LLR) and 0 for UL-SCH (map bit 0 selects it).
It takes one job at a time, reads words from the job's first word upward, and stops reading at the word that completes the job's LLR count.
Padding lanes after an allocation's last stored LLR are counted as UL-SCH by the map, and the merge drops them because they lie beyond the count.

========== =========================================================================================================
stage      function
========== =========================================================================================================
launch     next word is written, its map row is at the head of the row queue, and the word stage will be free when the data return (a word with no selected LLR is skipped without a read)
read       slot-buffer access, class bits and the halves to compact held beside it
word       word of 32 lanes and its selected lanes, behind a clock gate, one half of 16 lanes compacted a cycle
packed     16 compacted lanes and their count, behind a clock gate
ring       merge ring of three slots of 16 lanes, new lanes placed after the buffered ones by a rotation, each lane behind its own clock gate
output     the head slot, masked above the count, drives ``out_data`` directly
========== =========================================================================================================

A lane of a half moves down by the number of unselected lanes below it, in steps of 1, 2, 4 and 8 taken from the low bit up.
Lanes never collide in this order, because two selected lanes keep their order and the difference of their shifts is smaller than their distance.
A half with no selected lane is skipped, and the high half of the last word is dropped when the low half completes the count, so a word takes one cycle when one half holds selected lanes and two when both do.
Each half scanned yields up to 16 LLRs, so the stream runs at 16 LLRs a cycle when the selected lanes fill whole halves, while the compactor scans at most 16 lanes a cycle when both halves of a word hold selected lanes.
The top-level bench checks this rate in run ``ulsch_lead`` with case ``stream_rate``, one allocation whose stored LLRs all leave on ``sch_`` and one whose stored LLRs all leave on ``p2_``, each with its ready high and no other reader of the buffer or the maps.

The packed half enters the ring when the ring holds at most 48 lanes after it, counted before this cycle's beat leaves.
A word is read only when the word stage is certain to be free when its data return, which is when the word stage holds at most one half after this cycle and the packed stage will be empty or able to enter the ring in the next cycle.
That check assumes that no beat leaves in the current cycle, so the ready inputs never reach the read request.
Map rows are read ahead into a queue of two rows, so a word whose row is at the head can be launched in every cycle.
The selected lanes of each byte, and whether each word has any, are found as its row arrives and kept with the row, so the launch stage only adds the four byte counts of its word and subtracts the sum.
A preloaded job brings only the class bits of the word after the first, and its row is fetched again for the words after that.
The launch stage subtracts each word's selected count from the job's count and stops after the word that reaches zero, so no word beyond the packet is read.

A beat is offered when the ring holds 16 lanes or the packet is complete, and it takes the head slot, whose lanes at and above ``count`` are masked to zero because the ring keeps older lanes there.
The last beat carries ``count`` 0 to 16 and ``last``, and a job with a count of zero sends one beat with ``count`` 0, data 0 and ``last``.
``p2_ready`` and ``sch_ready`` only advance the head slot, the lane count and the busy flag.
A new job is taken in the cycle after the last beat is accepted, and it places its first lane at the start of the head slot.

Report queue
------------

``p1_report`` is a shift queue of four entries, with the head in entry 0 driving the ``rpt_`` ports directly.
A push from the selector goes to the first free entry after this cycle's pop, and ``dec_ready`` is held low while the last entry is full.
The counters count transfers on ``rpt_`` and are cleared by the core reset.
A transfer is in the counters from the third clock edge after it (the pop and its kind are registered twice, the second time beside the counters); a core reset drops a count not yet made.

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
compactor        word stage, packed stage                       a word arrives, a half is compacted
compactor        each lane of the merge ring                    the lane is written
compactor        head row, next row                             job start, row pop or arrival
cand_select      each record (fields), each record (decision)   record pushed, record decided
cand_select      verdict registers, field registers             verdict accepted, first verdict stage
cand_select      each candidate's word, class bits, next class  prefetch data arriving
                 bits
p1_report        each queue entry                              push into it, or pop
================ ============================================= =============================================

All gates are ``clock_gate`` instances with ``scan_en`` as test enable.
