UCIDMX interface
================

UCIDMX is seen from outside through five valid/ready interfaces, a register ring, and the clock, reset and test ports.
A transfer happens on a rising edge of the interface's clock at which valid and ready are both high.
On every interface a valid that has been raised stays high, with its data unchanged, until the transfer.
Every output of an interface comes from a register, and every ``valid`` and ``ready`` output is low while its clock domain is in reset.
Nothing is accepted or offered in the cycle in which the domain's synchronized reset is asserted, and no output changes when an input changes in the same cycle.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

============= ===== ===== ==============================================================
port          dir   width use
============= ===== ===== ==============================================================
clk           in    1     core clock, 1.0 GHz
rst_n         in    1     core reset, active low
cfg_clk       in    1     register ring clock, 250 MHz, asynchronous to ``clk``
cfg_rst_n     in    1     register ring reset, active low
scan_clk      in    1     scan shift clock, 100 MHz, used only while ``test_mode`` is high
test_mode     in    1     selects ``scan_clk`` for every register and bypasses the reset synchronizers
scan_en       in    1     scan shift enable, also the test enable of every clock gate
scan_in       in    16    scan chain inputs
scan_out      out   16    scan chain outputs (driven low until scan chains are stitched)
============= ===== ===== ==============================================================

``clk`` and ``cfg_clk`` run at their rated 1.0 GHz and 250 MHz, in any phase relation to each other.
Other frequencies are not specified, because the crossings and the resets rely on ``clk`` being the faster clock.

LLR input (west edge, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ===== ==================================================================
port           dir   width use
============== ===== ===== ==================================================================
in_llr_valid   in    1     beat offered
in_llr_ready   out   1     beat accepted
in_llr_data    in    128   16 LLRs of 8 bits, two's complement, LLR 0 in bits 7:0
in_llr_last    in    1     last beat of an allocation
============== ===== ===== ==================================================================

Descriptor input (west edge, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============== ===== ===== ==================================================================
port            dir   width use
=============== ===== ===== ==================================================================
in_desc_valid   in    1     beat offered
in_desc_ready   out   1     beat accepted
in_desc_data    in    64    descriptor beat (see Descriptor)
in_desc_last    in    1     last beat of a descriptor (beat 23)
=============== ===== ===== ==================================================================

Part-2 and UL-SCH streams (south edge, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``sch_`` interface has the same ports as ``p2_``.

=========== ===== ===== ======================================================================
port        dir   width use
=========== ===== ===== ======================================================================
p2_valid    out   1     beat offered
p2_ready    in    1     beat accepted
p2_data     out   128   up to 16 LLRs, LLR 0 in bits 7:0, lanes at and above ``p2_count`` zero
p2_count    out   5     valid LLRs in the beat, 16 on every beat but the last, 0 to 16 on the last
p2_last     out   1     last beat of the allocation's packet
p2_tag      out   12    allocation tag and status (see Stream tag)
=========== ===== ===== ======================================================================

Part-1 report (east edge, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============= ===== ===== ====================================================================
port          dir   width use
============= ===== ===== ====================================================================
rpt_valid     out   1     report offered
rpt_ready     in    1     report accepted
rpt_payload   out   53    decoded part-1 payload, bit a\ :sub:`i` in bit i, zero at and above ``rpt_length``
rpt_length    out   6     payload length A
rpt_crc_ok    out   1     the CRC of the chosen path passed
rpt_cand      out   2     candidate used for this allocation
rpt_tag       out   9     bits 7:0 the descriptor's tag, bit 8 set when part 1 was truncated
============= ===== ===== ====================================================================

Register ring (north edge, ``cfg_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============== ===== ===== ============================================
port            dir   width use
=============== ===== ===== ============================================
ring_in_valid   in    1     packet offered by the upstream node
ring_in_ready   out   1     packet accepted
ring_in_data    in    48    packet (see Register ring)
ring_out_valid  out   1     packet offered to the downstream node
ring_out_ready  in    1     packet accepted
ring_out_data   out   48    packet
=============== ===== ===== ============================================

Allocation flow
---------------

Software sends one descriptor and then the allocation's LLRs.
The descriptor of the next allocation can be sent at any time, also while the LLRs of earlier allocations are still arriving.
The block holds up to four allocations whose part 1 has not been decoded, of which at most three have LLRs still to arrive, and beat 0 of a further descriptor waits.
The LLRs of an accepted descriptor must therefore not be held back until a later descriptor is accepted, because that descriptor can wait for them.
The LLRs of an allocation are accepted only after its descriptor has been completely received, and ingress may hold them back for up to 16 cycles after the descriptor's last beat while it prepares the placement. A descriptor sent ahead, while earlier LLRs still arrive, is prepared in that time, so back-to-back allocations see no such stall.
Allocations leave in the order in which their descriptors arrived, one report on ``rpt_`` and one packet on each of ``p2_`` and ``sch_``.
Reports and stream packets are separate interfaces and their relative order is free.

Descriptor
----------

A descriptor is 24 beats of 64 bits, beat 0 first.
``in_desc_last`` must be high on beat 23 and low elsewhere.
The block counts beats itself, and a descriptor whose ``last`` does not agree sets the sticky ``desc_error`` bit of STATUS and is otherwise used as counted.
Reserved bits must be zero and are ignored.

====== ======= =============== ===========================================================================
beat   bits    field           meaning
====== ======= =============== ===========================================================================
0      7:0     tag             carried to the report and to both streams
0      11:8    qm              modulation order Q\ :sub:`m` (2, 4, 6 or 8)
0      14:12   layers          number of layers N\ :sub:`L` (1 to 4)
0      15      reserved
0      19:16   symbols         number of OFDM symbols of the allocation (1 to 14)
0      23:20   hop_symbol      first symbol of the second hop, equal to ``symbols`` without hopping
0      29:24   payload_bits    part-1 payload length A (12 to 53)
0      33:30   code_log        n, where the polar code length is N = 2\ :sup:`n` (5 to 9)
0      35:34   rm_mode         0 repetition, 1 puncturing, 2 shortening (TS 38.212, section 5.4.1.1)
0      49:36   e_part1         part-1 rate-matched length E in LLRs (1 to 8192)
0      51:50   fallback        candidate used when the CRC fails
0      57:52   select_offset   position in the payload of the first bit of the selecting field
0      60:58   select_width    width of the selecting field (1 to 4)
0      63:61   reserved
1      31:0    cand_table      candidate for each field value v in bits 2v+1:2v
1      45:32   g1_hop1         part-1 LLRs in the first hop (E in the second hop is ``e_part1 - g1_hop1``)
1      63:46   reserved
2      15:0    g2_c0_hop1      part-2 LLRs of candidate 0 in the first hop
2      31:16   g2_c0_hop2      part-2 LLRs of candidate 0 in the second hop
2      47:32   g2_c1_hop1
2      63:48   g2_c1_hop2
3      15:0    g2_c2_hop1
3      31:16   g2_c2_hop2
3      47:32   g2_c3_hop1
3      63:48   g2_c3_hop2
4 to 7 16 each symbol entries   symbol l in beat 4 + l/4, bits 16(l mod 4)+15 : 16(l mod 4)
8..15  64 each info_mask       bit i of the 512-bit mask in beat 8 + i/64, bit i mod 64; set where u\ :sub:`i` is an information or parity-check bit
16..23 64 each pc_mask         as ``info_mask``, set where u\ :sub:`i` is a parity-check bit
====== ======= =============== ===========================================================================

A symbol entry holds ``re_count`` in bits 11:0, the number of resource elements of the symbol that carry LLRs in the input stream (PT-RS and DMRS resource elements excluded), and ``uci`` in bit 12, set where CSI may be placed in the symbol.
A DMRS symbol has ``uci`` clear, and its ``re_count`` is zero unless DMRS symbols carry UL-SCH.
Entries at and above ``symbols`` must be zero.

A descriptor is legal when every rule below holds.
The block's behaviour for an illegal descriptor is not specified, beyond that it never stops the register ring.

- R = Q\ :sub:`m` N\ :sub:`L` is at most 32, and every LLR count of the descriptor is a multiple of R.
- K = A + L, with L = 6 for A up to 19 and L = 11 from 20 on (TS 38.212, section 6.3.1.2.1). ``info_mask`` has K + n\ :sub:`PC` bits set, all below N, and ``pc_mask`` has n\ :sub:`PC` bits set, all inside ``info_mask``, with n\ :sub:`PC` = 3 for A up to 19 and 0 otherwise.
- ``rm_mode`` is repetition when E is at least N, and otherwise puncturing or shortening as TS 38.212, section 5.4.1.1 chooses.
- The placement rules below place all of part 1 and, for each candidate, all of its part 2 in the resource elements of the hop that carries it.
- ``select_offset + select_width`` is at most A.
- ``hop_symbol`` is at most ``symbols``, and a candidate's part 2 is at most 65,535 LLRs in each hop.

LLR stream and classification
-----------------------------

The LLRs of an allocation arrive in the order of the multiplexed codeword of TS 38.212, section 6.2.7: symbol by symbol, resource element by resource element in increasing order, and R LLRs for each resource element.
They are packed 16 to a beat, and the last beat of an allocation carries the remaining (S mod 16, or 16) LLRs in its low lanes, where S is the sum over symbols of ``re_count`` times R, and the lanes above them are ignored.
``in_llr_last`` must be high on that beat only.
The block counts beats itself, and a mismatch of ``last`` sets the sticky ``llr_error`` bit of STATUS.

Every resource element is part 1, part 2 or UL-SCH, and each of its R LLRs has that class.
Part 1 is placed first, hop by hop.
For hop h, let G be the part-1 LLRs of the hop, and visit the hop's symbols in increasing order.
In a symbol with ``uci`` set, while G is not zero, let M be ``re_count`` and q = G / R.
If q is at least M, every resource element of the symbol is part 1 and G falls by M R.
Otherwise the resource elements j = 0, d, 2d, and so on, q of them, are part 1, with d = floor(M / q), and G becomes zero.

Part 2 of candidate c is then placed the same way in each hop, with G the candidate's part-2 LLRs of the hop, among the resource elements of ``uci`` symbols that part 1 did not take.
These are numbered j' = 0, 1, and so on in increasing order within each symbol, and M is their count in the symbol.
Every other resource element is UL-SCH, those of symbols with ``uci`` clear included.
This is the rule of TS 38.212, section 6.2.7 for CSI without HARQ-ACK, in which d = floor(M R / G) equals floor(M / q).

The part-1 LLRs, in stream order, are the rate-matched part-1 sequence of TS 38.212, section 5.4.1 (the first hop's first).
Every other LLR is stored in the slot buffer and leaves on ``p2_`` or ``sch_`` unchanged, -128 included.

Output streams
--------------

For an allocation with chosen candidate c, the ``p2_`` packet carries the part-2 LLRs of candidate c, and the ``sch_`` packet every other stored LLR, each in stream order.
LLRs are packed 16 to a beat from lane 0, so every beat but the last has ``count`` 16.
An empty packet is one beat with ``count`` 0, data 0 and ``last`` set.
Every beat of a packet carries the same tag.

Stream tag
~~~~~~~~~~

====== ===========================================================
bits   meaning
====== ===========================================================
7:0    the descriptor's tag
9:8    the candidate used
10     the CRC failed or part 1 was truncated, and the fallback was used
11     part 1 was truncated
====== ===========================================================

Candidate choice and report
---------------------------

Part 1 is decoded as described in the specification.
When the CRC of the chosen path passes, the selecting field gives the value v = a\ :sub:`o` 2\ :sup:`w-1` + a\ :sub:`o+1` 2\ :sup:`w-2` + ... + a\ :sub:`o+w-1` (o the offset, w the width, the first bit most significant), and the candidate is bits 2v+1:2v of ``cand_table``.
When it fails, the candidate is ``fallback``, and the report carries the payload of the path with the smallest metric and ``crc_ok`` low.

When part 1 is truncated (see Stall rule), the report has payload 0, ``rpt_length`` A, ``crc_ok`` low, the fallback candidate and bit 8 of the tag set, and it is sent when the truncation happens, after the reports of every earlier allocation.

Timing at the ports
-------------------

The stored LLRs of an allocation are held in words of 32 in stream order, so word k of the allocation holds its stored LLRs 32k to 32k + 31, and each word has a low and a high half of 16.
A candidate's first part-2 word is the word that holds its first part-2 LLR.

The first beat of the ``p2_`` packet is offered at most 8 ``clk`` cycles after the CRC verdict of its allocation, where the verdict is the cycle in which the report is first offered, when all of the following hold:

- ``p2_ready`` is high from the verdict until that beat.
- The first 16 part-2 LLRs of the chosen candidate, or all of them if there are fewer, lie in its first part-2 word and the word after it.
- The ``p2_`` compactor sent the last beat of every earlier allocation, and the allocation's stored LLRs up to the end of the word after the candidate's first part-2 word were accepted, at least 12 cycles before the verdict.
- The block has classified those two words for the candidate. It does so from the descriptor alone, but early in an allocation it can trail the LLRs while it places the allocation's part 2 (Map builder, section Placement of part 2).

A first beat that needs a later word has no stated bound.
The later words are read through slot-buffer banks and map ports that ingress, the map builders and the UL-SCH compactor use at the same time, so the cycles that each adds depend on that traffic, and a part 2 spread thinly over the stored LLRs can miss the 8 cycles.

The number of cycles from the beat with an allocation's last part-1 LLR to its verdict is given in the specification (section Decode latency) as a function of N and ``PE_PER_PATH``, with the conditions under which it holds.

Ingress sustains 16 LLRs a cycle for allocations of about 34 beats or more.
Shorter allocations are accepted at about one every 33 cycles, the time that the block needs to place an allocation's part 2 for every candidate, and descriptors at most at one every 24 cycles.
Apart from this rate, ingress holds ``in_llr_ready`` low only in the cases below.
While the descriptor is missing or being prepared, ready is high again at most 16 cycles after the descriptor's last beat, and in every other case ready rises at most 6 cycles after the case has ended, because the space check, the beat pipeline and ready are registered.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - case
     - end of the case
   * - the allocation's descriptor has not been received completely, or ingress is preparing it (see Allocation flow)
     - at most 16 cycles after the descriptor's last beat
   * - the slot buffer is full
     - the compactors pass the oldest words of the buffer (see Stall rule and truncation)
   * - a part 1 ends while the snapshot register and both channel-memory halves hold codewords (one of them possibly being decoded), so that the decoder is more than two allocations behind
     - the decoder has freed a channel-memory half and the snapshot has been copied into it
   * - eight older allocations still have packets to send and a ninth has begun to arrive, so the first beat of a further allocation waits
     - the oldest of the eight has sent the last beats of both its packets
   * - part-1 recovery holds the first part-1 beat of an allocation while the allocation before last is still being copied into the channel memory (Part-1 rate recovery, section Input holds)
     - at most 33 + N/4 cycles after the beat with that allocation's last part-1 LLR was accepted (N its code length), plus the cycles that beat waited in ingress and one cycle for each decoder read during the copy
   * - part-1 recovery holds the part 1 of the allocation after a truncated one until the truncated part 1's updates have left its queues
     - at most 21 cycles after the truncated allocation's report is first offered

Stall rule and truncation
~~~~~~~~~~~~~~~~~~~~~~~~~

The slot buffer holds 32,768 stored LLRs (1,024 words of 32) and the LLRs of at most nine allocations, eight whose packets are not all sent and one more.
An allocation counts until the last beats of both its packets have been sent.
Each allocation starts on a word whose address is a multiple of 4.
Words are freed as both compactors pass them, so an allocation longer than the buffer passes through it once its candidate is known.
When the buffer is full and the oldest allocation in it is the one arriving, with its part 1 incomplete, no candidate could ever be chosen.
Ingress then truncates part 1: the allocation is released with its fallback candidate, its report is sent as above, its later part-1 LLRs are accepted and discarded, and its packets carry tag bit 11.
Ingress decides this in its beat pipeline, where up to four accepted beats can wait behind the decision, so whether a part 1 whose last LLR lies in one of the last four beats accepted before the full buffer stops ingress counts as complete is free.
Bit 8 of the report's tag says which.

Register ring
-------------

The ring is a daisy chain of nodes, one per block, and carries single-beat packets on ``cfg_clk``.

====== =======================================================================
bits   field
====== =======================================================================
47:46  kind: 1 write, 2 read, 3 response, 0 passed on unchanged
45:40  hop count
39:32  register address
31:0   data (write data, or read data in a response)
====== =======================================================================

A write or read whose hop count is not zero is passed on with the count lowered by one.
A write or read whose hop count is zero is for this node: the register is accessed and the packet is replaced by a response with hop count 0, the same address, and the register's value after the access.
Responses and kind 0 packets pass on unchanged.
Every packet passes through one output register, so a node adds one cycle. A node holds at most two packets, the output register and one spare entry, and ``ring_in_ready`` is high whenever the spare entry is empty, so a stream of packets passes at one a cycle while ``ring_out_ready`` stays high. Ready comes from a register, so it never depends on ``ring_out_ready`` in the same cycle.
While ``cfg_rst_n`` is asserted both ``ring_in_ready`` and ``ring_out_valid`` are low, and a packet held in the node is lost.

Registers
~~~~~~~~~

======= ========== ====== ========== =============================================================
address name       access reset      contents
======= ========== ====== ========== =============================================================
0x00    ID         RO     0x55434931 block identifier
0x01    CTRL       RW     0x00000001 bit 0 ``enable``: the core accepts new descriptors
0x02    SCRATCH    RW     0x00000000 no effect on the block
0x03    STATUS     RO     0x00000000 bit 0 ``idle``, bit 1 ``desc_error``, bit 2 ``llr_error``, bit 3 ``core_enable``
0x04    ALLOCS     RO     0x00000000 reports sent since the core reset
0x05    CRC_FAILS  RO     0x00000000 reports sent with ``crc_ok`` low
0x06    TRUNCS     RO     0x00000000 allocations whose part 1 was truncated
======= ========== ====== ========== =============================================================

Other addresses read as 0 and ignore writes, and are answered like the others.
Unused bits read as 0.

STATUS, ALLOCS, CRC_FAILS and TRUNCS are samples of core registers, taken together and carried to ``cfg_clk`` by a handshake that repeats continuously.
A read returns the most recent sample, which is at most 40 ``clk`` cycles plus 8 ``cfg_clk`` cycles old while both domains run.
``idle`` is set when the core holds no allocation.
An allocation is held from the first accepted beat of its descriptor until its report and both its packets have been sent.
``desc_error`` and ``llr_error`` are sticky until the core reset.
``core_enable`` is the value of ``enable`` that the core is using.

CTRL is carried to the core by the same kind of handshake.
A write of CTRL reaches the core, and STATUS.core_enable, within 12 ``clk`` plus 6 ``cfg_clk`` cycles after the node accepts it.
The core applies ``enable`` between descriptors: a descriptor whose first beat has been accepted is completed, and allocations already accepted go on to their end.

Resets
------

Each reset is synchronized to its clock by two flip-flops, for assertion as well as release.
The core reset is then registered once more beside each unit, so it takes effect at the third rising edge of ``clk`` at which ``rst_n`` is seen low and ends at the third rising edge at which it is seen high.
The ring reset takes effect at the second rising edge of ``cfg_clk`` at which ``cfg_rst_n`` is seen low and ends at the second rising edge at which it is seen high.
Each reset must be held low for at least 8 cycles of its own clock, with that clock running.
While ``test_mode`` is high the synchronizers are bypassed and both resets act directly.

A core reset (``rst_n``) alone clears every allocation, descriptor and LLR in the core, the slot buffer's pointers and the counters and sticky bits, and drops every transfer in progress.
A transfer completed on a core port before the reset takes effect belongs to the cleared state.
During the reset ``in_llr_ready``, ``in_desc_ready``, ``p2_valid``, ``sch_valid`` and ``rpt_valid`` are low.
The core's copy of ``enable`` is cleared by the reset and restored from CTRL by the handshake, so ``in_desc_ready`` stays low for up to 12 ``clk`` plus 6 ``cfg_clk`` cycles after the reset ends.
The register ring goes on working, and the status registers keep their last sample until the core sends a new one.

A ring reset (``cfg_rst_n``) alone clears CTRL to its reset value, SCRATCH, the status samples and the packet held in the node.
The core goes on with its traffic, and applies the reset value of ``enable`` once the handshake delivers it.
