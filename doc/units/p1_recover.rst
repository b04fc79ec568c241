Part-1 rate recovery
====================

``p1_recover`` takes up to 16 part-1 LLRs a cycle from ingress, undoes the channel interleaver of TS 38.212, section 5.4.1.3 on the fly, maps every LLR to its circular-buffer position n (TS 38.212, section 5.4.1.2) and adds it into a 512-entry accumulator of 16 banks, bank n mod 16.
When the last update of an allocation has been added in a bank, the bank saves its 32 entries into the snapshot register and starts the next allocation in the same cycle.
A full snapshot is copied into a free half of the channel memory in codeword order, four LLRs a word, in the cycles in which the decoder does not read.
The arithmetic is that of the specification, section "Part-1 rate recovery", and the channel-memory contents are bit-exact with it.

Structure
---------

================= ==============================================================================================
module            function
================= ==============================================================================================
p1_recover        input handshake, allocation bookkeeping, snapshot state, copy start
p1_deinterleave   triangle constants, walk of the group start, per-beat lane thresholds, 16 lanes
p1_lane           interleaver index e and circular-buffer position n of one lane
p1_route          rank of each update within its bank, flat AND-OR select onto the bank ports
p1_bank           update queue, read-modify-write of the accumulator, close, snapshot of one bank (16 instances)
p1_copy           snapshot read in codeword order, channel memory (``sram_256x32``), complete halves
================= ==============================================================================================

Ports
-----

The unit has the interfaces "Ingress to part-1 recovery" and "Part-1 recovery to decoder" of the specification, with ``clk``, ``reset`` and ``scan_en``.
Every beat holds LLRs of one allocation only.
``p1_ready`` is decoded from registers and from ``p1_abort``, and it is low in the cycle in which ``p1_abort`` is high.
``ch_data`` is the read data of the channel memory, valid in the cycle after ``ch_read``.
A beat accepted while no allocation is open and without ``p1_first`` belongs to an allocation that was dropped, and it is discarded.

Pipeline
--------

Every beat moves through a fixed pipeline, which never stalls.
Stage s holds the beat s cycles after the input register, and stages 1 to 9 are clocked through a ``clock_gate`` only in cycles in which they take a beat.

====== ==================================================================================================
stage  work
====== ==================================================================================================
input  limit to -127 to 127, stream position k of lane 0, generation of the allocation
1      triangle side T, the smallest with T(T+1)/2 at least E, from 127 compares with constants
2      missing cells D = T(T+1)/2 - E
3      h, the smallest with h(h+1)/2 at least D, j* = h(h+1)/2 - D and i* = T - h
4      region boundaries and the puncturing shift N - E
5      start of the beat in the triangle (column j0, row i0), lane thresholds of the regions
6      per lane, column and row of its position, first two quotient bits of the division
7      per lane, last three quotient bits, row start of i0
8      per lane, interleaver index e = i(2T + 1 - i)/2 + j
9      per lane, circular-buffer position n, bank and address
10     rank of each update among the earlier lanes of its bank, bank ports
====== ==================================================================================================

The triangle is read column by column.
Row i* is the last row that holds cells, and it holds j* of them, so column j holds min(T - j, i* + 1) cells for j below j*, and min(T - j, i*) cells otherwise.
Column lengths therefore never grow and fall by at most one from one column to the next.
Each lane finds its column and row from the start of its beat in one of three ways.

- While columns are at least 16 long, the beat start is walked from beat to beat by adding the beat's count, with at most one change of column, and each lane lies in the beat's start column or the next one.
- The last 120 positions of every E read the same staircase of columns 15, 14, down to 1 long, so a lane there takes its column and row from a fixed table of its offset from E - 120.
- When i* is below 16 (E up to 215), positions before the staircase lie in columns of i* + 1 and i* cells, and the lane divides its offset from the region's start by that length.

Banks and queues
----------------

Lane updates are written into the queue of bank n mod 16, with the address n div 16, in lane order.
Each queue has ``BANK_PORTS`` write ports and ``QUEUE_DEPTH`` entries, and each bank takes one update a cycle from its queue into a fetch register.
The fetch stage reads the accumulator entry, and the add stage adds, limits the sum to -127 to 127 and writes it back.
When the update in the add stage has the same address, its sum is forwarded to the fetch stage instead of the stored value.
Neither stage ever waits, so the queue loses one entry in every cycle in which it holds one.
Updates of one position are added in arrival order, because each bank queue is first in, first out.
Each accumulator entry has a valid bit, and an entry without it, or of an older generation, reads as 0.

The two constants come from the exhaustive sweep ``python3 model/p1_sweep.py``, which reads them from ``rtl/p1_recover.sv`` and exits with status 1 when a bound it finds is larger.
It covers every E from 1 to 8,192, every N from 32 to 512 and every rate-matching mode that E allows, and 16 beat alignments.
Beats of any counts from 1 to 16 are covered by the alignments, because any m cycles carry at most 16m consecutive positions.
A window of cycles across allocations holds the tail of one allocation, whole allocations and the head of another.
A whole allocation adds no more updates to a bank than it takes cycles, because each bank receives at most ceil(E/16) of its updates, which the sweep checks, so it adds the worst tail and the worst head of each bank.
The run took 27 s and printed the following figures.

=============================================== ======= ===================================
figure                                          value   worst case
=============================================== ======= ===================================
updates to one bank in one beat                 5       E 137, N 32, repetition
queue entries within one allocation             8       E 873, N 32, repetition
queue entries across two allocations            11      worst tail plus worst head of a bank
``BANK_PORTS`` and ``QUEUE_DEPTH`` in the RTL   5, 11
=============================================== ======= ===================================

The assertions ``queue_bound`` and ``no_overwrite`` in ``p1_bank`` and ``port_bound`` in ``p1_route`` check these bounds and the close order below in every simulation.

Allocations and closes
----------------------

Each allocation takes a 2-bit generation, which its updates carry.
When the beat with ``p1_last`` reaches the queues, every bank is told that its current generation is closed.
A bank closes its generation in the first cycle in which no update of it is left in its queue, fetch stage or add stage.
It then copies its 32 entries into the snapshot and clears the valid bits, while the first update of the next allocation may already be written.
After ``p1_abort`` the open allocation is closed the same way, but it is dropped instead of saved.

A bank saves only while the snapshot is free or being filled by the other banks and it has not saved into it yet.
Up to two closed allocations can wait in the accumulator, one of them while the snapshot is being filled.
``p1_ready`` is low while ``reset`` or ``p1_abort`` is high.
Otherwise it is low only while no allocation is open, in these cases:

- two closed allocations have not yet left the accumulator,
- one has not, and the snapshot is full or being copied,
- a dropped allocation has not left the accumulator.

Snapshot and copy
-----------------

The copy starts when the snapshot is full, a half of the channel memory is free, the previous copy has finished, and ``QUEUE_DEPTH`` + 4 cycles have passed since the last beat of the allocation reached the queues.
The last condition covers the slowest bank, so the copy of an allocation that finds the snapshot and a half free always starts at the same cycle.
The copy writes word w of the half with d\ :sub:`4w` to d\ :sub:`4w+3`, for w from 0 to N/4 - 1.
With B = N/32, d\ :sub:`m` is taken from position n = P\ :sup:`-1`\ (m div B) B + m mod B, where P is the pattern of TS 38.212, section 5.4.1.1.
For N of 128 and more the four positions of a word are consecutive, so lane q of the word reads only positions with n mod 4 = q.
For N of 64 the word holds two pairs of consecutive positions, so lane q reads positions below 64 with n mod 2 = q mod 2, and for N of 32 it reads any position below 32.
The snapshot holds no valid bits, because the written positions follow from the mode.
Every position is written in repetition, n from N - E to N - 1 in puncturing and n from 0 to E - 1 in shortening.
The copy therefore gives 0 for a position below N - E in puncturing mode and 127 for a position at or above E in shortening mode, and the snapshot value otherwise.

The decoder's read always takes the port, and the word waiting to be written stays in its register, so each read during a copy delays the copy by one cycle.
The snapshot is free again once its last word has been read, before that word is written.
Halves are filled alternately.
``cw_valid`` is high while a complete half waits, ``cw_half`` names the oldest, and ``cw_done`` frees it.

Latency
-------

The decoder first sees ``cw_valid`` high at the rising edge 31 + N/4 cycles after the edge that accepts the beat with ``p1_last``, when the snapshot and a half are free and the decoder does not read during the copy.

================================================ =========
step                                             cycles
================================================ =========
input register and stages 1 to 10                11
queue write to the end of the settle time        15
registered copy start                            1
word counter, snapshot read and write register   3
N/4 words                                        N/4
complete half to ``cw_valid``                    1
================================================ =========

Reset
-----

``reset`` closes the open allocation, forgets every closed one, empties every queue, fetch stage and add stage, clears every valid bit of the accumulator, frees the snapshot, stops the copy and marks both halves free, so ``cw_valid`` is low.
``p1_ready`` is low while ``reset`` is high.
Data registers of the pipeline, the queues and the snapshot are not reset, because every one of them is guarded by a valid bit, a count or a state that is.
The beat pipeline is empty one edge after ``reset`` rises, so a reset of the specification's minimum length of 8 cycles leaves no update, close or copy of an earlier allocation behind.
Every clock gate is enabled by ``reset``, so one edge of the synchronized reset clears the unit, and the minimum reset length of the specification covers it.
The contents of the channel memory are not cleared.

Input holds
-----------

Besides the case in which a part 1 ends while the snapshot register and both channel-memory halves hold codewords, this unit holds the first beat of an allocation while an earlier part 1 has ended and the snapshot still holds the allocation before it, although a half is free.
The hold ends when the copy has read its last word, at most ``QUEUE_DEPTH`` + N/4 + 7 cycles after the earlier allocation's last beat reached the queues, plus one cycle for each decoder read during the copy.
After ``p1_abort`` it also holds the next allocation until the dropped updates have left the queues, at most ``QUEUE_DEPTH`` + 14 cycles after ``p1_abort``.
The UCIDMX interface, section Timing at the ports, gives both holds as seen at ``in_llr_ready``.
