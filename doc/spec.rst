UCIDMX specification
====================

UCIDMX is the speculative CSI part-2 demultiplexer of one uplink pipeline.
It takes the demapper's LLRs for a PUSCH allocation that carries CSI, pulls out the part-1 LLRs, rate-recovers and decodes them, and meanwhile stores every other LLR with four candidate classifications.
When part 1 is decoded, its content selects one candidate, and the stored LLRs leave as two dense streams, one for CSI part 2 and one for UL-SCH.
The block is one hardened level, ``ucidmx``, in ASAP7, clocked at 1.0 GHz.
Ports, formats and registers are in the interface document (doc/interface.rst), which this specification does not repeat.

Units
-----

================ =============== ======================================================================== ==================================
unit             module          function                                                                 memories
================ =============== ======================================================================== ==================================
ingress          ingress         descriptor queue, resource-element walk, part-1 extraction, packing of    none
                                 stored LLRs into 256-bit words, allocation records, truncation
map builders     map_builder x 4 part-2 or UL-SCH class of every stored LLR for candidate c, and the word   fakeram_256x128 each
                                 of the candidate's first part-2 LLR
part-1 recovery  p1_recover      channel de-interleaving, bit de-selection and accumulation of up to 16    fakeram7_256x32
                                 part-1 LLRs a cycle, snapshot, copy into the channel memory
polar decoder    polar_dec       CRC-aided SC list decoder, list size 4, ``PE_PER_PATH`` processing       fakeram7_128x64 x 4
                                 elements per path
slot buffer      slot_buffer     four interleaved banks, write and read arbitration, free space           fakeram7_256x256 x 4
selector         cand_select     allocation records, verdicts, candidate choice, prefetch of the first     none
                                 part-2 words, one-hot select
compactors       compactor x 2   packing of the selected LLRs of each word into 16-LLR beats              none
report           p1_report       report queue of four entries, counters                                   none
ring node        ring_node       register ring, CTRL, SCRATCH and status registers                        none
================ =============== ======================================================================== ==================================

SRAMs, clock gates, clock muxes, synchronizers and reset taps are used only through the wrappers ``sram_256x256``, ``sram_256x128``, ``sram_256x32``, ``sram_128x64``, ``clock_gate``, ``clock_mux``, ``sync_2ff``, ``reset_sync``, ``reset_tap`` and ``cdc_handshake``.

Wrappers
~~~~~~~~

============= =========================================================================================================================
wrapper       ports
============= =========================================================================================================================
sram_RxC      ``clk``, ``enable``, ``write``, ``address``, ``write_data``, ``read_data`` (read data in the cycle after the access only)
clock_gate    ``clk``, ``enable``, ``test_enable``, ``gated_clk`` (ICGx1, ``test_enable`` from ``scan_en``)
clock_mux     ``functional_clk``, ``test_clk``, ``select``, ``clk_out``
sync_2ff      parameter ``WIDTH``, ``clk``, ``reset``, ``d``, ``q``
reset_sync    ``clk``, ``reset_n_in``, ``test_mode``, ``synced_reset``, ``reset`` (active high, synchronous to ``clk``)
reset_tap     ``clk``, ``synced_reset``, ``reset_n_in``, ``test_mode``, ``reset`` (one kit flip-flop after ``reset_sync``, bypassed by ``test_mode``)
cdc_handshake parameter ``WIDTH``, ``source_clk``, ``source_reset``, ``source_data``, ``target_clk``, ``target_reset``, ``target_data``
============= =========================================================================================================================

Every core unit has the ports ``clk`` (the core clock after its mux), ``reset`` (active high, from its own ``reset_tap``) and ``scan_en`` where it has clock gates.
The enable of every clock gate is ORed with ``reset``, so gated registers see the edge that resets them.

Unit interfaces
---------------

Signals between units are named as below, and every valid/ready pair follows the rule of the ports.

Ingress to part-1 recovery
~~~~~~~~~~~~~~~~~~~~~~~~~~

================ ===== ========================================================================================
signal           width meaning
================ ===== ========================================================================================
p1_valid         1     a beat of part-1 LLRs
p1_ready         1     from ``p1_recover``: the beat is taken
p1_count         5     LLRs in the beat, 1 to 16
p1_data          128   the LLRs, dense from lane 0, earliest first
p1_first         1     the beat holds the allocation's first part-1 LLR
p1_last          1     the beat holds the allocation's last part-1 LLR
p1_e             14    E of the allocation, stable on every beat of it
p1_code_log      4     n of the allocation
p1_rm_mode       2     rate-matching mode of the allocation
p1_abort         1     pulse: the allocation being accumulated was truncated, so its partial sums are dropped
================ ===== ========================================================================================

Part-1 recovery to decoder
~~~~~~~~~~~~~~~~~~~~~~~~~~

================ ===== ========================================================================================
signal           width meaning
================ ===== ========================================================================================
cw_valid         1     a complete codeword waits in channel-memory half ``cw_half``
cw_half          1     the half of the oldest complete codeword
cw_done          1     pulse from the decoder: that half is free again
ch_read          1     decoder read of the channel memory, always served
ch_address       8     half in bit 7, word in bits 6:0
ch_data          32    LLRs 4w to 4w+3 of the half, LLR i in bits 8i+7:8i, in the cycle after ``ch_read``
================ ===== ========================================================================================

Ingress to decoder
~~~~~~~~~~~~~~~~~~

The code parameters of the oldest undecoded allocation, held in a queue of four in ingress.

================== ===== =====================================================================================
signal             width meaning
================== ===== =====================================================================================
code_valid         1     the queue is not empty
code_log           4     n
code_payload_bits  6     A
code_info_mask     512   info and parity-check positions
code_pc_mask       512   parity-check positions
code_pop           1     pulse from the decoder when its verdict is taken
================== ===== =====================================================================================

Ingress to slot buffer and selector
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================== ===== =====================================================================================
signal              width meaning
=================== ===== =====================================================================================
sb_write            1     write of one 256-bit word, never refused
sb_address          10    its word address
sb_data             256   32 LLRs, LLR k in bits 8k+7:8k
sb_written          11    words written so far, with a wrap bit, so every word below it is in the buffer
sb_release          11    from the selector: the oldest word still needed, with a wrap bit
rec_valid           1     allocation record, offered when the allocation's first LLR is accepted
rec_ready           1     the selector holds fewer than 8 records
rec_start           11    first word of the allocation, a multiple of 4
rec_stored          21    stored LLRs of the allocation
rec_p2_count        4x21  part-2 LLRs of each candidate (both hops)
rec_tag             8
rec_payload_bits    6
rec_fallback        2
rec_table           32
rec_select_offset   6
rec_select_width    3
trunc_valid         1     the oldest allocation is truncated (see the interface's stall rule)
trunc_ready         1
=================== ===== =====================================================================================

The selector sets ``sb_release`` to the lowest of three words, compared by their distance from the current release: ``sb_written``, the UL-SCH compactor's need and the part-2 side's need.
The UL-SCH compactor needs its read pointer while it is busy, and otherwise the first word of its next allocation.
The part-2 side needs its read pointer during a job that reads words, which an empty job does not.
Otherwise it needs the lowest first part-2 word of the candidates still in the running for its next allocation.
A candidate with no part 2 needs the next allocation's first word.
For a candidate whose entry has not arrived, the later of the allocation's first word and the first word of its builder's next map word stands in, because the builder queues an entry as it packs the entry's map word.
While older entries wait in that builder's queue, the allocation's first word stands in alone.
No need lies behind the release and none more than 1,030 words ahead of it (a first part-2 word in the first map row of an allocation that starts 1,027 words ahead), so the comparison holds across the wrap.

Map builders to selector and compactors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each map builder c has its own copy of these signals.

=================== ===== =====================================================================================
signal              width meaning
=================== ===== =====================================================================================
first_valid         1     entry of the first-part-2 queue, one an allocation in order
first_ready         1
first_word          11    slot-buffer word of the candidate's first part-2 LLR, with a wrap bit
first_empty         1     the candidate has no part 2 in this allocation
map_written         9     map words written, with a wrap bit
map_read            1     read request
map_read_ready      1     granted; the builder's own write wins
map_address         8
map_data            128   in the cycle after a granted read only
=================== ===== =====================================================================================

Decoder to selector
~~~~~~~~~~~~~~~~~~~

================ ===== ========================================================================================
signal           width meaning
================ ===== ========================================================================================
dec_valid        1     verdict
dec_ready        1
dec_payload      53    payload of the chosen path
dec_crc_ok       1
================ ===== ========================================================================================

Memories
--------

=================== ====== ============ =================================================================================
memory              count  organisation contents
=================== ====== ============ =================================================================================
fakeram7_256x256    4      256 x 256    slot buffer, bank b holds words w with w mod 4 = b at row w / 4
fakeram_256x128     4      256 x 128    map of candidate c, bit 32i + k of row a is the class of LLR k of word 4a + i (1 for part 2)
fakeram7_256x32     1      256 x 32     channel memory, two halves of 128 words, word w holds codeword LLRs 4w to 4w + 3
fakeram7_128x64     4      128 x 64     path LLR memory of path p, stages 256, 128 and 64
=================== ====== ============ =================================================================================

Every macro has one port.
In the slot buffer an ingress write wins over reads in its bank, and reads never address a word that is being written, so the order of a read and a write in one cycle does not change data.
The map memories serve their builder's write first.
The channel memory serves the decoder first, and the copy from the snapshot uses the other cycles.
The schedules of the path memories are in the decoder's section.

Part-1 rate recovery
--------------------

The part-1 LLRs f\ :sub:`0` to f\ :sub:`E-1` arrive in stream order.
Each is first limited to -127 to 127.
The channel interleaver of TS 38.212, section 5.4.1.3 is undone: with T the smallest integer for which T(T+1)/2 is at least E, f\ :sub:`k` is the k-th entry of the triangle read column by column (j from 0, then i from 0 to T-1-j) among those whose index e = iT - i(i-1)/2 + j is below E, and it is e\ :sub:`e`.
Bit selection (TS 38.212, section 5.4.1.2) maps e\ :sub:`k` to circular-buffer position k mod N for repetition, k + N - E for puncturing and k for shortening.
Position n holds the sub-block interleaved bit y\ :sub:`n` = d\ :sub:`J(n)`, with J(n) = P(floor(32n/N)) N/32 + n mod N/32 and P the pattern of TS 38.212, section 5.4.1.1.

Each position accumulates its LLRs in arrival order (lanes of a beat from lane 0), with the sum limited to -127 to 127 after every addition.
A position that receives nothing holds 0, except that shortened positions (n from E to N-1) hold 127, the LLR of a known 0.
The channel memory receives the accumulated LLRs in codeword order d\ :sub:`0` to d\ :sub:`N-1`.

Part-1 decoding
---------------

The decoder is a successive-cancellation list decoder with four paths on the code u G\ :sub:`N`, G\ :sub:`N` the n-th Kronecker power of F = [[1, 0], [1, 1]] (TS 38.212, section 5.3.1.2), and it must give exactly the result of the rules below.

- A node of 2\ :sup:`s` LLRs α gives its left child f(α\ :sub:`i`, α\ :sub:`i+h`) and, once the left child's partial sums β are known, its right child g(α\ :sub:`i`, α\ :sub:`i+h`, β\ :sub:`i`), with h = 2\ :sup:`s-1`. Its own partial sums are the left ones XOR the right ones, followed by the right ones.
- f(a, b) has magnitude min(\|a\|, \|b\|) and is negative when exactly one of a and b is. g(a, b, 0) = b + a and g(a, b, 1) = b - a, each limited to -127 to 127.
- At leaf i with LLR λ, the hard decision is 1 when λ is negative. A path's metric grows by \|λ\| when its bit differs from the hard decision. Metrics are exact integers (at most 65,024).
- Each path has a 5-bit parity-check register, zero at the start, which is rotated at every leaf as in TS 38.212, section 5.3.1.2 (y\ :sub:`0` takes y\ :sub:`1` and y\ :sub:`4` takes the old y\ :sub:`0`). At an information leaf that is not a parity-check leaf the register's y\ :sub:`0` is then XORed with the bit, and a parity-check leaf leaves the register unchanged.
- A frozen leaf sets the bit to 0 and a parity-check leaf to y\ :sub:`0`, on every path.
- At an information leaf every path p of the P active ones offers bits 0 and 1, as candidates 2p and 2p + 1. The candidates are sorted by metric, then by candidate number, and the first min(2P, 4) survive. The survivor of rank r becomes path r with the state of its parent. Decoding starts with one path.
- After the last leaf the paths are taken in order of metric, then path number. The bits at information positions that are not parity-check positions, in increasing position, are c\ :sub:`0` to c\ :sub:`K-1`. The first path whose c passes the CRC of TS 38.212, section 5.1 (CRC6 for A up to 19, CRC11 from 20) is chosen, with ``crc_ok`` high. If none passes, the first path is chosen with ``crc_ok`` low. The payload is c\ :sub:`0` to c\ :sub:`A-1`.

Decode latency
--------------

An allocation's report is first offered 39 + N/4 + C cycles after the cycle in which the beat holding its last part-1 LLR is transferred on ``in_llr_``, when the decoder and the report queue are idle, the beat does not wait in ingress's input queue, and fewer than eight older allocations still have packets to send.
The first two beats of an allocation that ingress starts from idle wait up to 4 cycles in that queue for their class bits, and beats wait there while the slot buffer is full.
The parts of this count are given by the units' sections.

============================================= ==================
step                                          cycles
============================================= ==================
transfer to the accepting edge                1
ingress, to the part-1 beat                   3
part-1 recovery, to ``cw_valid``              31 + N/4
decoder, to ``dec_valid``                     C
selector, to the first cycle of ``rpt_valid`` 4
============================================= ==================

C is the decoder's count, 2R + sum of 2\ :sup:`n-s+1` D\ :sub:`s` for s from 2 to n - 1, + N/2 + M + 3K + 4, with the pass lengths R and D\ :sub:`s`, the number M of even information or parity-check positions and the data leaves K as the decoder's section defines them (``model/decode_cycles.py`` computes it).
At ``PE_PER_PATH`` = 4 the code that the reference model builds by polarization weight for N = 512, A = 53 and E = 1,024 has M = 25 and gives C = 1,981 and a report 2,148 cycles after the last part-1 beat (bench run ``test=sizes``).
These figures belong to the model's construction. Here M counts the even positions among the 64 most reliable ones, and each of them adds a cycle to C, so the code that TS 38.212 builds from its reliability sequence has its own figure.
The slot buffer holds 2,048 cycles of ingress at full rate. An allocation that keeps storing at full rate after a 512-bit part 1 can therefore stall ingress by up to about 100 cycles before its verdict frees words, which is the case the requirements allow, a decode that outlasts the buffer.
The decoder takes the next codeword two cycles after its verdict is taken (Polar decoder, section Handshake), and each decoder read of the channel memory during a copy adds one cycle to the part-1 recovery step.

Size
----

The plan expected about 50,000 cells. The first synthesis of the complete RTL gave 258,288 cells, and the frozen RTL (commit d273a11) gives 223,757 (synthesis of run place-a-6, 44,183 flip-flops with the 16 reset taps, 956 clock gates, 20,018 buffers, 13 macros), 34,393 um\ :sup:`2` of standard cells after scan.
The planned size is corrected to this figure, and nothing is padded or cut to meet the old one.
The specification's limit on the synthesized netlist is corrected with it to 225,000 cells.
The RTL changes of the equivalence check (``runs/rtl-names.rst``) give 224,106 cells (44,183 registers), within that limit.

Most of the excess is storage that the requirements fix, and the logic that reaches it at the rates they fix.

===================== ============ ==============================================================================
unit                  cells        main cost
===================== ============ ==============================================================================
part-1 recovery       about 69,000 accumulator and snapshot (8,192 flip-flops), 16 banks of queues with 5 write ports, the 16-lane route
ingress               about 31,000 four sets of code parameters (4,136 flip-flops), five placement engines
map builders          about 25,000 four builders, each with its own part-2 placement
polar decoder         about 31,000 partial sums (2,044 flip-flops) with their copy selects, stage registers
selector, compactors  about 25,000 prefetched words and records, two 16-lane compaction networks
===================== ============ ==============================================================================

These unit figures come from yosys runs on each unit alone (ASAP7 LVT at SS) and do not add up exactly to the flat synthesis.

Outline
-------

The outline follows from the measured areas of the frozen RTL by the rules of the floorplan document (section Outline), which ``flow/floorplan.tcl`` applies to the netlist after scan insertion.
The figures are those of run place-a-6:

============================================ ==================================================
quantity                                     value
============================================ ==================================================
standard cells after scan, A\ :sub:`cells`   34,393 um\ :sup:`2`
taps in the trial outline, A\ :sub:`taps`    347 um\ :sup:`2`
13 macros, A\ :sub:`macros`                  18,586 um\ :sup:`2`
area of the L for 50%, A\ :sub:`L`           2 (34,393 + 347 + 18,586) = 106,652 um\ :sup:`2`
height H = (A\ :sub:`L` / 1.2)\ :sup:`1/2`   298.12 um, rounded down to 0.54 um (two rows): 298.080 um
width W = 1.5 H                              447.120 um (on the 0.432 um grid)
notch, 0.4 W x 0.5 H, north-east             178.848 x 149.040 um (from x 268.272, y 149.040)
area of the L as drawn, 0.8 W H              106,622 um\ :sup:`2`; 50.22% used after stitching
revision B strip, s = A\ :sub:`L` / (5.5 H)  65.05 um, rounded down to 64.800 um; 55.23% used
die                                          the box with a 2.16 um margin on every side
============================================ ==================================================

The utilization figures are the floorplan check's (``make check-floorplan``) on the stitched database, with the 151 lockup latches.

Reset and clocks
----------------

The core clock ``clk`` and the ring clock ``cfg_clk`` each pass a ``clock_mux`` that selects ``scan_clk`` while ``test_mode`` is high.
Each reset passes a ``reset_sync`` in its own domain, two flip-flops for assertion and release, which ``test_mode`` bypasses.
The core reset is registered once more in a ``reset_tap`` beside each unit (14 taps: ingress, each map builder, part-1 recovery, decoder, slot buffer, selector, each compactor, the report's queue, the report's counters, and the status sample), and in three more taps that gate the valid and ready outputs of the west, south and east edges.
On place-a-3 one register drove the reset of the whole die through about 25 buffers, and the reset paths to the ports and the far units missed by up to 485 ps at SS; a tap is a kit flip-flop, so synthesis keeps the copies apart. On place-a-4 the report's tap, placed among the report's registers, still missed the ``rpt_valid`` budget by 272 ps, so the ports got taps of their own.
The synchronized reset is synchronous everywhere, and the minimum length of 8 cycles covers the two synchronizer stages, the tap, the clock gate's latch, one resetting edge and the handshake between the domains, with margin.
