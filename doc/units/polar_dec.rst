Polar decoder
=============

``polar_dec`` is the CRC-aided successive-cancellation list decoder of part 1.
It keeps four paths and gives every path ``PE_PER_PATH`` processing elements (written P below).
The code tree is walked depth first, and every path takes the same pass in the same cycle.
The root LLRs come from the channel memory, stages of 256, 128 and 64 LLRs lie in the path memories, and stages of 32 LLRs and less are held in registers.
Each path has two more processing elements for its leaf pairs, which compute both leaves of a pair in one cycle when the left leaf is frozen.
The result is exactly that of the rules in the specification's section Part-1 decoding.

P must be 2, 4 or 8, so that it divides the eight LLRs of a path-memory word.
Elaboration stops with an error for any other value.

Structure
---------

================ ==============================================================================================
module           function
================ ==============================================================================================
polar_dec        schedule of passes and leaves, operand fetch, stage registers, path memories, path state
polar_pe         f or g of one LLR pair, limited to -127 to 127, with the magnitude and sign for a decision
polar_sorter     candidate metrics, pairwise order, ranks and the one-hot select of each survivor
polar_crc        one step of the CRC6 or CRC11 division
polar_verdict    final order of the paths and the first path that passes the CRC
================ ==============================================================================================

The decoder has the ports of the unit interfaces "Part-1 recovery to decoder", "Ingress to decoder" and "Decoder to selector" in the specification, with ``clk``, ``reset`` and ``scan_en``.
The code parameters (``code_log``, ``code_payload_bits``, ``code_info_mask`` and ``code_pc_mask``) are read during the whole decode, so they must stay as they are until ``code_pop``.

Paths share LLR stages by pointer.
Each path has a pointer for each stage of 2 to 256 LLRs, which names the path whose storage holds its LLRs.
A pass that computes stage s reads stage s + 1 through the pointers, writes stage s of every path into that path's own storage, and points every path at its own stage s.
A survivor takes the pointers of its parent, so no LLR is copied at a fork, and paths that share a parent read the same memory word once.
Partial sums (N - 1 bits a path), the parity-check register, the CRC register, the payload bits and the metric are copied from the parent through a flat one-hot AND-OR select in the last cycle of the sort.

Passes
------

A pass computes one half of a node of 2\ :sup:`s` LLRs (the f half before the left child, the g half after it) and writes its 2\ :sup:`s-1` results.
Passes that read a memory work in groups of eight results, which start every T cycles.
G is the number of groups of the pass.

=============== ================= ================= =============== ===============================================
source stage    source            destination       period T        cycles of one pass
=============== ================= ================= =============== ===============================================
n (root)        channel memory    path memory       4               4(G - 1) + 8 + 8/P, G = N/16
n (root)        channel memory    registers         4               4(G - 1) + 7 + 8/P, G = N/16
7 or 8          path memory       path memory       3 (4 for P 2)   (G - 1)T + W + 1, G = 2\ :sup:`s-4`, W = 5 (7 for P 2)
6               path memory       registers         2 (4 for P 2)   3T + 3 + 8/P
2 to 5          registers         registers                         ceil(2\ :sup:`s-1` / P)
=============== ================= ================= =============== ===============================================

A root group reads four channel words, the two that hold LLRs 8j to 8j + 7 of the node and the two that hold LLRs N/2 + 8j to N/2 + 8j + 7.
A path-memory group reads word j of the first half of the node and word j + 2\ :sup:`s-4` of its second half from every path memory.
Every path takes the pairs of the memory that its pointer names, and the P elements of the path compute the eight results in 8/P cycles.
The results of a path go as one word into its own memory, or into its stage registers.
The next pass starts in the cycle after the last result is written, so no stage is read before it is complete.

Operand fetch
~~~~~~~~~~~~~

Every processing element reads its two LLRs and its partial-sum bit from registers, which are loaded in the cycle before the element computes.
The selects by window, stage and pointer therefore lie in the cycle before the element, and the pass lengths are those of the table above.

================================ ========================================================================
fetch                            source of the operands
================================ ========================================================================
first window of an f pass        the stage registers, in the last cycle of the pass that wrote them
first window of a g pass         the stage registers through the parent's pointer, in the decision cycle
later window of a register pass  the stage registers, one window ahead
first P pairs of a group         the memory read data or the channel words, as they arrive
later pairs of a group           the pair registers, which keep the other 8 - P pairs (none for P 8)
================================ ========================================================================

A pass whose destination holds 2P LLRs writes the b half of the next pass's first window in its last cycle, and one whose destination holds P LLRs or fewer writes all of it.
In these two cases the results go straight into the operand registers of the own path.
The partial sums of a g pass's first window are taken from the partial-sum update of the decision cycle, so a decided bit still reaches the next g result one cycle later.
The selects of a fetch are registered one cycle ahead, from the state that the next cycle will have.

Memory schedule
---------------

Every path memory takes the same access with the same address in the same cycle, and a memory whose path is not active is not enabled.
The cycles below count from the start of group j, which is cycle jT of the pass.

=================== ================ =========================== ==========================================
pass                channel read     path-memory reads           path-memory write of result word j
=================== ================ =========================== ==========================================
root                cycles 1 to 4    none                        cycle 7 + 8/P, when the destination is memory
memory, P 4 or 8    none             cycles 0 and 1              cycle 5 (cycle 2 of group j + 1)
memory, P 2         none             cycles 0 and 1              cycle 7 (cycle 3 of group j + 1)
6 to registers      none             cycles 0 and 1              none
=================== ================ =========================== ==========================================

A write always falls in a cycle of a later group that holds no read, so no path memory is accessed twice in a cycle.
In a root pass the path memories are only written, at most once in four cycles.
The channel memory is read only in the two root passes, and ``ch_read`` comes from a register, so the word arrives in the decoder's input register two cycles after the group issues it.
``cw_done`` is pulsed in the cycle after the second root pass ends, and the channel-memory half is free from then on.

Path memory map
~~~~~~~~~~~~~~~

===== ===== ===========
stage LLRs  words
===== ===== ===========
8     256   0 to 31
7     128   32 to 47
6     64    48 to 55
===== ===== ===========

LLR k of a word is in bits 8k + 7 to 8k.

Leaves
------

The leaf elements of a path read the two LLRs of its stage-1 node.
When the left leaf is frozen, both leaves are computed in one cycle, the right one with a left bit of 0.
Otherwise the left leaf takes one cycle, and the right leaf one more cycle once the left bit is known.
A frozen or parity-check leaf is decided in the cycle in which its LLR is computed, and its metric penalty is added in the following cycle.

A data leaf (an information leaf that is not a parity-check leaf) takes three more cycles.
The first forms the eight candidate metrics, with the pending penalty of a frozen left leaf, and compares every pair of them.
The second counts the ranks and registers the one-hot select of each survivor, so the ranks do not drive the wide path copy in the same cycle.
The third loads every path's state from its parent with the new bit.
The partial sums are updated in that cycle, so the next g pass reads them in the following cycle.

After the last leaf, one cycle adds the last penalty, one compares the final metrics, and one chooses the path and loads the verdict.

Decode cycles
-------------

The decode takes exactly the number of cycles below, from the cycle in which the idle decoder sees ``cw_valid`` and ``code_valid`` high to the first cycle with ``dec_valid`` high.
Channel and path-memory read latency are included.

.. math::

   C = 2 R + \sum_{s=2}^{n-1} 2^{n-s+1} D_s + \frac{N}{2} + M + 3K + 4

R is the length of a root pass and D\ :sub:`s` that of a pass at stage s, both from the table of passes.
M is the number of even positions i at which u\ :sub:`i` is an information or parity-check bit, and K = A + L is the number of data leaves (L = 6 for A up to 19, 11 from 20 on).
The 4 counts the start cycle and the three cycles of the verdict.
The function ``decode_cycles`` of the model gives the same count.

For N = 512 and A = 53 (K = 64) the formula gives 1,956 + M cycles at P = 4, where M counts the even positions among the 64 most reliable ones.
The reference model orders the positions by polarization weight, not by the reliability sequence of TS 38.212, section 5.3.1.2, and its code for 1,024 rate-matched bits has M = 25, which gives the counts below.
The code that TS 38.212 builds has its own M, and so its own count.

=============== ======== ==================
``PE_PER_PATH`` cycles   source
=============== ======== ==================
2               2,637    from the formula
4               1,981    from the formula
8               1,835    from the formula
=============== ======== ==================

P = 8 gains little over P = 4, because the path-memory passes are held to three port cycles for eight results.

Handshake
---------

``dec_valid`` stays high until ``dec_ready``.
``code_pop`` is pulsed in the cycle after the transfer, and the decoder is idle and can start the next codeword one cycle after that.
A reset ends any decode, and the decoder then waits for ``cw_valid`` and ``code_valid``.
