Ingress
=======

``ingress`` receives the descriptors and the LLR beats of the west edge.
While a descriptor waits in its queue, the placement of part 1 in every symbol is prepared, so that the LLRs of the allocation can be classified at the full rate of 16 a cycle.
A walker generates the class of every resource element ahead of the LLRs, and each beat is split into part-1 LLRs, which go to part-1 recovery, and stored LLRs, which are packed 32 to a slot-buffer word.
Ingress also holds the code-parameter queue of the decoder, offers one record an allocation to the selector, feeds the four map builders, and truncates a part 1 that the slot buffer can never complete.

Structure
---------

================== ===========================================================================================
module             function
================== ===========================================================================================
ingress            LLR input, class bits, beat pipeline, word packing, records, truncation, map-builder feed
descriptor_queue   descriptor beats, code-parameter queue, conversion of LLR counts, prepared allocations
symbol_placement   placement of G LLRs in the symbols of each hop, as full symbols and one spaced symbol
resource_walker    chunks of up to 16 resource elements of one symbol, one chunk a cycle
chunk_classifier   class of every element of a chunk, repeated for the R LLRs of each element
lane_compress      the kept lanes of a 16-lane beat, moved down to lane 0 in order
================== ===========================================================================================

The map builders use ``symbol_placement`` and ``chunk_classifier`` as well, because part 2 is placed by the same rule.

Ports
-----

Ingress has the top-level ports ``in_desc_*`` and ``in_llr_*`` and the unit interfaces "Ingress to part-1 recovery", "Ingress to decoder" and "Ingress to slot buffer and selector" of the specification, with ``clk``, ``reset`` and ``scan_en``.
The other ports are below.

=================== ===== ====== =====================================================================================
port                dir   width  use
=================== ===== ====== =====================================================================================
enable              in    1      core copy of CTRL.enable, checked before the first beat of a descriptor
desc_error          out   1      a descriptor's ``last`` disagreed with the beat count, sticky until reset
llr_error           out   1      a beat's ``last`` disagreed with the allocation's length, sticky until reset
ingress_idle        out   1      no descriptor or allocation is held, and no beat, word, record or chunk is in flight
plan_valid          out   1      the plan of the next allocation for the map builders is on the ``plan_*`` ports
plan_counts         out   168    free elements of symbol l (not part 1) in bits 12l+11:12l
plan_uci            out   14     ``uci`` of each symbol
plan_hop_symbol     out   4      first symbol of the second hop
plan_chunk_elements out   5      elements in a full chunk (see Walk and classification)
plan_llrs           out   6      R
plan_shares         out   128    part-2 elements of candidate c in hop h in bits 16(2c+h)+15:16(2c+h)
plan_done           in    4      map builder c has stored its placement of the plan
plan_ack            out   1      pulse after all four ``plan_done`` are high, the plan is withdrawn
chunk_push          out   1      a chunk of stored elements, taken by every map builder
chunk_symbol        out   4      symbol of the chunk
chunk_hop           out   1      hop of the chunk
chunk_start         out   12     index j' of its first element among the symbol's free elements
chunk_count         out   5      elements in the chunk
chunk_last          out   1      last chunk of the allocation
chunk_space         in    4      map builder c can take two more chunks
=================== ===== ====== =====================================================================================

Every valid and ready output comes from a register and is held low while ``reset`` is high.

Descriptors
-----------

``descriptor_queue`` counts the 24 beats of a descriptor itself.
Beats 0 to 7 go into staging registers, and beats 8 to 23 go into slot 3 of the code-parameter queue one cycle after they are accepted.
``in_desc_ready`` is high during beats 1 to 23.
Before beat 0 it also needs ``enable``, empty staging registers and a free code-parameter entry.

While the masks arrive, the descriptor is prepared in three steps.

1. The part-1 LLRs of each hop and the eight part-2 sizes are converted to resource elements, one a cycle. R is 2\ :sup:`a` 3\ :sup:`b` with b at most 2, so G / R is a shift followed by b multiplications by the inverse of 3 modulo 2\ :sup:`16` (0xAAAB), which is exact because every count is a multiple of R.
2. The part-1 placement starts as soon as the first two counts are converted, and scans a symbol as soon as its beat has arrived.
3. The total of LLRs is the sum of ``re_count`` times R, and the stored LLRs are that total less E.

Every accepted beat is also loaded into a register at the port (``count_beat``).
The element counts of beats 4 to 7 are summed from it one cycle after the beat, so no arithmetic lies on the path from ``in_desc_data``, and slot 3 is written from it.

A prepared descriptor moves into one of two allocation entries once its last beat is in and an entry is free, which frees the staging registers for the next descriptor.
Each entry is read by five readers at their own pace, and it is free again when all five have passed it.
The two walkers and the plan reader see their entries through registers, and a walker releases its entry from a register, so the queue's pointers stay off the paths of the units that read it.

=============== ========================================================================================
reader          takes from the entry
=============== ========================================================================================
input           the total of LLRs, to count the beats of the allocation
consumer        E, the code index and the record fields, with the first beat of the allocation
class walker    the element counts and the part-1 placement
stored walker   the free element counts of each symbol, for the map builders' chunks
plan            the free element counts, ``uci`` and the part-2 sizes, for the map builders' placement
=============== ========================================================================================

The code-parameter queue holds four entries in four slots, and slot 0 is the head on the ``code_*`` ports, so the ports need no read multiplexer.
Beat 8 + w is written into word w of slot 3 in the cycle after it is accepted, from the beat's register and through a word enable that is registered at the port, and n and A from the staged beat 0 are written together with word 0.
The slots are placed beside the decoder that reads them, about 240 µm from the descriptor port, and the port's input delay leaves too little of the cycle to cross that distance at the slow corner, so the extra cycle is taken at the port.
The entry is complete once word 15 is written, one cycle after beat 23, and an entry moves one slot toward slot 0 in every cycle in which the slot ahead is empty or is being emptied.
``code_valid`` is high while slot 0 holds an entry, so a descriptor reaches the ports 4 cycles after its last beat when the queue is empty.
The decoder reads the parameters only when the part 1 of the allocation has been recovered, which is many cycles later.
``code_pop`` or a truncation removes the head.
The two never meet, because a truncated allocation is the oldest one not yet decoded, so the decoder has no verdict to pop.
Beat 0 of a descriptor is accepted only while at most three earlier descriptors hold a code-parameter entry, counted from their last beat, so slot 3 has been emptied by the time word 0 is written.
Because it also needs empty staging registers, and a prepared descriptor leaves them only for a free allocation entry, at most three descriptors whose entries have not been passed by every reader are held, two in the entries and one staged.
``code_head`` and the code index of each allocation count entries modulo 4, and the truncation compares the two.
The slots and the staging registers are written through clock gates, one for each 64-bit word of each slot.

======== ================================== ===========================
slot     written from                       enable
======== ================================== ===========================
3        ``count_beat`` (beats 8 to 23)     the beat's word, registered
0 to 2   the slot behind                    the move into the slot
======== ================================== ===========================

Placement
---------

``symbol_placement`` applies the rule of the interface document, section LLR stream and classification, to one set of counts.
It visits one symbol a cycle, keeps the remaining share G of each hop in resource elements, and marks a symbol full while G covers it.
The symbol where G runs out is the spaced symbol of its hop, and q is what was left of G.
Its spacing d = floor(M / q) comes from a restoring division of one quotient bit a cycle, with one divider for each hop, so a hop's division overlaps the scan of the rest.

=============== ============================================================================================
result          meaning
=============== ============================================================================================
full            symbols whose every element belongs to the part
partial         the spaced symbol of each hop
quota           q of each hop's spaced symbol
spacing         d of each hop
last_element    (q - 1) d, computed as M - r - d with r the remainder of the division
pattern         bit k set when k is a multiple of d, for k from 0 to 15
step            the chunk size modulo d
=============== ============================================================================================

Each symbol is fetched one cycle before it is placed.
The scan ends 15 cycles after its start and the results one division (12 cycles) and two cycles later, so a whole placement takes about 29 cycles.
For part 1 the scan follows the arriving symbol entries, and the placement is complete a few cycles after the descriptor's last beat.

Walk and classification
-----------------------

``resource_walker`` emits one chunk a cycle with up to C elements of one symbol, where C is the largest number of elements whose LLRs fit 32 bits (at most 16).
Symbols without elements are skipped, and the last chunk of a symbol may be shorter.

==== === ==== ==== ==== ==== ==== ==== ==== ====
R    2   4    6    8    12   16   18   24   32
C    16  8    5    4    2    2    1    1    1
==== === ==== ==== ==== ==== ==== ==== ==== ====

``chunk_classifier`` keeps the offset from the chunk's first element to the next mark of a spaced symbol.
The offset is 0 at the start of a symbol, and between chunks it falls by ``step`` and gains d when it would go negative, so no division is needed per element.
The marks of a chunk are ``pattern`` shifted up by the offset, limited to the elements up to ``last_element`` and to the chunk's count.
The class of each element is then repeated R times into 32 class bits.
The classifier is three register stages (select by symbol and hop, marks, repetition).

Class bits wait in a 96-bit queue until the beat that they describe arrives.
A chunk is added while the queue holds at most 64 bits, and a beat takes its 16 bits (or fewer on an allocation's last beat) when they are all present.
Because a chunk gives at least 24 bits, the walker runs ahead of the LLRs, and the 48 bits or more that it keeps in hand cover the short chunk at the end of a symbol.

Beat pipeline
-------------

=========== ==================================================================================================
stage       work
=========== ==================================================================================================
input       two-beat queue, beats counted against the allocation's total, ``last`` checked
stage 1     the beat with its part-1 and stored lanes, and the allocation's context, with a spare slot
stage 2     part-1 and stored lanes compressed, part-1 first and last flags, the stored LLRs' place in the word
output      part-1 beat register toward part-1 recovery, and word packing toward the slot buffer
=========== ==================================================================================================

``in_llr_ready`` is computed one cycle ahead from the queue's fill, and it needs the entry of the arriving allocation, so a beat is accepted only after its descriptor is prepared.
The record of an allocation is offered when its first beat enters stage 1.
Part-1 beats carry E, n and the rate-matching mode of their allocation, ``p1_first`` on the beat with the first part-1 LLR and ``p1_last`` on the beat whose LLRs bring the count to E.

A beat that meets no stall has ``p1_valid`` raised for its part-1 LLRs by the third rising edge after the edge that accepts it (input, stage 1, stage 2, output register).
The latency from accepting the beat that holds the last part-1 LLR to the edge that offers that beat on ``p1_valid`` is therefore exactly 3 cycles.
A low ``p1_ready`` or a stall of stage 2 for a slot-buffer word adds the cycles of the wait.
The figure was measured with the unit testbench of ingress and the map builders (40 allocations of the random case and 24 of the short case, ``p1_ready`` held high), which logged 3 cycles for every allocation.

Word packing
------------

Stored LLRs are packed 32 to a word in stream order.
An allocation starts at the first word address at or above the previous end that is a multiple of 4, so a map word never holds two allocations.
The last word of an allocation is written padded with zeros.
When a final beat completes one word and leaves more LLRs, the remainder is written in the next cycle, while the next allocation's first beat, which cannot complete a word, is taken.
``sb_written`` advances in the cycle after each write, so every word below it is in the buffer.
A word is written only when its address is less than 1,024 words ahead of ``sb_release``.
The check is made one cycle ahead for each address the next word can have, with ``sb_release`` one cycle old, so it can only be late.

Stall conditions
----------------

A beat waits in the input queue, and ``in_llr_ready`` falls once the queue is full, when

- the allocation's descriptor has not been prepared,
- its class bits are not yet present, which is expected only for the first allocation after ingress was idle, because a full chunk gives at least 24 class bits against the 16 that a beat takes,
- its first beat finds the record register still full (the selector holds 8 records),
- the part-1 output register is full and ``p1_ready`` is low,
- a word is due and the slot buffer is full.

How long each case lasts at the port is given in the UCIDMX interface, section Timing at the ports.
When a full buffer frees a word, ``in_llr_ready`` rises up to 6 cycles after the compactors stop needing it, because the release in the selector (up to three registered steps), its copy here, the space check and ready are all registered.

From idle, ``in_llr_ready`` is low for at least 2 cycles after the edge that accepts the descriptor's last beat (load of the allocation entry, then the registered ready), and for up to about 9 cycles when the spaced symbol of the second hop lies late.
The first two beats then fill the input queue, and ``in_llr_ready`` is low for 4 more cycles until the first class bits arrive (walker start, walker output and the three classifier stages).
The unit testbench measured exactly this for the first allocation of the short case, 2 cycles before the first beat and 4 after the second, 6 cycles in all.
An allocation whose descriptor is prepared while ingress still works on earlier LLRs meets neither wait, because its class bits are produced while it waits.
Allocations of about 34 beats or more can follow each other without a stall while their descriptors arrive ahead of their LLRs.
Shorter ones are limited by the placement in the map builders, about 33 cycles an allocation with its handshake, and by the descriptor port, 24 cycles a descriptor.

Truncation
----------

Ingress truncates part 1 of the allocation in stage 2 when every condition below holds.

- Its next word cannot be written because the buffer is full.
- It is the oldest allocation, that is ``sb_release`` equals its first word and its code parameters are at the head of the queue.
- Its part 1 is incomplete, every part-1 beat that has arrived has been handed over, and no record is waiting.

In that cycle the code-parameter entry is removed, ``p1_abort`` is pulsed in the next cycle, and ``trunc_valid`` is offered until ``trunc_ready``.
The decision is made for the beat in stage 2, while up to four later beats that have been accepted wait behind it, two in stage 1 and two in the input queue.
A part 1 whose last LLR lies in one of them can therefore be truncated although all of it has crossed the port.
The allocation's later part-1 LLRs are accepted and dropped, and its stored LLRs, records and map chunks go on as before.
The stall ends when the selector releases words with the fallback candidate.

Map-builder feed
----------------

The plan reader offers the next allocation's free element counts, ``uci`` and part-2 sizes on ``plan_*``, and holds them until all four builders report ``plan_done``.
``plan_ack`` then withdraws the plan, and the next one can follow two cycles later.
The stored walker is a second ``resource_walker`` over the free element counts, and its chunks go to all four builders at once, one a cycle while every ``chunk_space`` is high.

Reset
-----

``reset`` is synchronous.
It empties the descriptor reception, the staging registers, the allocation entries, the code-parameter queue, the input queue, both pipeline stages, the class bits, the packing buffer and the walkers, sets the write pointer, ``sb_written`` and the next record's first word to 0, and clears ``desc_error`` and ``llr_error``.
``in_desc_ready``, ``in_llr_ready`` and every valid output are low during reset and in the first cycle after it.
The clock gates of the queue entries and slots are enabled during reset, and their data need no reset because every entry is written before it is marked valid.
