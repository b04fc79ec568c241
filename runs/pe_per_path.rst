pe_per_path
===========

``PE_PER_PATH`` sets the processing elements of each list path in the decoder.
The plan accepts 2 to 8, and the decoder supports 2, 4 and 8, which divide the eight LLRs of a path-memory word.
The value was chosen from the decoder's own synthesis and from its cycle formula, not from three syntheses of the whole block.

Cell counts come from yosys (``read_slang``, ``synth -flatten``, ``abc`` with the ASAP7 LVT SS Liberty) on ``polar_dec`` alone, four path memories included, at the first complete decoder.
Decode cycles come from the formula in the decoder's section of the specification for N = 512 and A = 53, with the model's polarization-weight construction for E = 1,024.

=============== ====== ======= =============================================
``PE_PER_PATH`` cells  cycles  note
=============== ====== ======= =============================================
2               29,184 2,637   longer than the 2,048 ingress cycles that the slot buffer holds
4               31,020 1,981   chosen
8               34,531 1,835   memory passes still take three port cycles for eight results
=============== ====== ======= =============================================

At 8, the 64-bit path-memory port and the single-port schedule hold a memory pass to three cycles per eight results, as at 4, so only the register stages gain.
The extra 3,500 cells buy 7% of decode time, which is idle logic in the sense of the design review (DR-4).
At 2, a 512-bit decode outlasts the slot buffer and ingress would stall behind the decoder.
``PE_PER_PATH`` is therefore 4.

The whole block is far from the planned 50,000 cells at any of the three values (258,288 cells at the first synthesis with 4), so the choice could not be made by the cell count nearest 50,000, and the planned size is corrected in the specification instead.
