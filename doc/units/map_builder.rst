Map builder
===========

Each of the four ``map_builder`` instances classifies every stored LLR for one candidate part-2 size, and writes one bit per stored LLR (1 for part 2) into its own map memory.
It places part 2 from the plan that ingress offers for each allocation, and then classifies the chunks of stored resource elements that ingress sends to all four builders.
It also records, for every allocation, the slot-buffer word of its candidate's first part-2 LLR, so that the selector can prefetch that word and its map word before the verdict.
The parameter ``CANDIDATE`` (0 to 3) picks the builder's part-2 sizes from the plan.

Ports
-----

The builder has the ports of the unit interface "Map builders to selector and compactors" in the specification, with ``clk`` and ``reset``.
``sb_release`` comes from the selector.
The plan and chunk signals below connect it to ingress, and every builder sees the same ``plan_*`` and ``chunk_*`` signals.

==================== ======== ====== ================================================================================
signal               from     width  meaning
==================== ======== ====== ================================================================================
plan_valid           ingress  1      the plan of the next allocation is on ``plan_*`` and held until ``plan_ack``
plan_counts          ingress  168    free elements of symbol l (those part 1 did not take) in bits 12l+11:12l
plan_uci             ingress  14     ``uci`` of each symbol
plan_hop_symbol      ingress  4      first symbol of the second hop
plan_chunk_elements  ingress  5      C, the elements of a full chunk
plan_llrs            ingress  6      R, the LLRs of one element
plan_shares          ingress  128    part-2 elements of candidate c in hop h in bits 16(2c+h)+15:16(2c+h)
plan_done            builder  1      the builder has stored its placement of the plan, low again after ``plan_ack``
plan_ack             ingress  1      pulse in the cycle after all four ``plan_done`` are high, the plan is withdrawn
chunk_push           ingress  1      a chunk of stored elements, for every builder in the same cycle
chunk_symbol         ingress  4      symbol of the chunk
chunk_hop            ingress  1      hop of the chunk
chunk_start          ingress  12     index j' of its first element among the symbol's free elements
chunk_count          ingress  5      elements in the chunk, 1 to C (0 for an allocation without free elements)
chunk_last           ingress  1      last chunk of the allocation
chunk_space          builder  1      two more chunks can be taken
==================== ======== ====== ================================================================================

Every signal from ingress comes from a register, and so do ``plan_done`` and ``chunk_space``.
Plans and chunks come from two readers of the same allocation entries, so the chunks of an allocation can arrive before its plan is placed, and they wait in the chunk queue.
The chunks of one allocation are sent in symbol order, from the lowest symbol with free elements, with ``chunk_start`` 0 at the start of each symbol.
An allocation without free elements sends one chunk with ``chunk_count`` 0 and ``chunk_last`` high, so every allocation ends with ``chunk_last``.
Ingress pushes a chunk only in a cycle in which every builder's ``chunk_space`` is high, and ``chunk_space`` covers the chunk pushed in the cycle in which it falls.
The next plan can be offered two cycles after ``plan_ack``.

Placement of part 2
-------------------

When ``plan_valid`` is high and one of its two plan slots is free, the builder runs ``symbol_placement`` on the free element counts of the plan and its own part-2 shares of the two hops.
The free elements of a symbol are those that part 1 did not take, numbered j' as in the interface document, section LLR stream and classification.
After about 29 cycles the results go into the free slot and ``plan_done`` rises, and it falls again with ``plan_ack``.
The allocation's chunks are classified only after that, so when an allocation finds the builders idle, its map starts nearly 30 cycles later than ingress can accept its LLRs.
The map then trails the stored LLRs until the builder has caught up, at 18 or more LLRs a cycle for every full chunk against the 16 that ingress takes.
A slot holds the full and spaced symbols, d, (q - 1) d, the mark pattern and the step of each hop, R, and whether the candidate has no part 2 in the allocation.
Two slots let the builder place one allocation while it classifies the previous one.

Classification and packing
--------------------------

Chunks wait in a queue of four, and ``chunk_space`` is high while at least two entries are free, which covers the chunk already on its way.
A chunk enters ``chunk_classifier`` when the plan of its allocation is in a slot, and the slot is freed with the allocation's last chunk.
The classifier gives 32 class bits for the chunk's stored LLRs, as in ingress.

A register stage then gives each chunk its bit position in the current map word, from the sum of the earlier chunks' bit counts, which restarts at 0 with every allocation.
The packing stage shifts the chunk to its position and adds it to a 128-bit buffer.
A full buffer becomes the next map word, and the last chunk of an allocation writes the buffer padded with zeros.
When that last chunk both completes a word and leaves bits over, the rest is written in the next cycle and the stage holds its input for that cycle.

Map word a holds the classes of slot-buffer words 4a to 4a + 3.
Because every allocation starts on a word address that is a multiple of 4, each allocation starts a new map word, and the builder needs no addresses from ingress.
A map word overwrites the word of an allocation 1,024 slot words earlier, so it is written only when all four of its slot words are free, that is when 4a + 4 is at most 1,024 words ahead of ``sb_release``.
The check is registered and made for both the current and the next map word, so it can only be late.

Map memory
----------

The map memory is one ``sram_256x128``.
A map write is registered and takes the port in the following cycle.
``map_read_ready`` is low exactly in the cycles of a write, so the builder's own write wins, and a granted read returns ``map_data`` in the next cycle.
``map_written`` counts the map words written, with a wrap bit, and advances at the edge that completes each write.

First part-2 word
-----------------

Part 2 always starts at the first free element of a symbol, so the first part-2 LLR of an allocation is bit 0 of the first chunk whose bit 0 is set.
Its slot-buffer word is 4 times the current map word index plus bits 6:5 of the chunk's position.
That word goes into the first-part-2 queue with ``first_empty`` low.
For an allocation in which the candidate has no part 2, an entry with ``first_empty`` high is queued with its first chunk instead, and its ``first_word`` has no meaning.
The queue holds eight entries, as many as the selector holds records, and a full queue holds the packing stage.

Reset
-----

``reset`` is synchronous.
It clears both plan slots, the chunk queue, the classifier, the packing buffer, the map word index, ``map_written`` and the first-part-2 queue.
``first_valid`` and ``map_read_ready`` are low during reset, and ``chunk_space`` is low in the first cycle after it.
The map memory keeps its contents, which are rewritten before they are used.
