Clock tree
==========

UCIDMX has three clock ports, all on the north edge.
``clk`` and ``cfg_clk`` each pass a ``clock_mux`` (an ``AO22x2`` kit cell), which selects ``scan_clk`` while ``test_mode`` is high, so every register of the block shifts on ``scan_clk``.
The trees start at the mux outputs, the core clock and the ring clock.
Behind them the core clock feeds the clock gates of the ``clock_gate`` wrapper (``ICGx1``), and each gated clock gets a tree of its own.
``flow/cts.tcl`` builds the trees on the placed database and writes ``4_cts.odb``.

Structure
---------

=========================== =====================================================================================
item                        choice
=========================== =====================================================================================
buffer                      ``BUFx12_ASAP7_75t_L`` at every level, root included
leaf clusters               at most 16 sinks within 30 um
buffer distance             80 um on long branches
level balancing             on (``-balance_levels``), so gated and free branches have the same depth
non-default rules           none (``-apply_ndr none``)
dummy loads                 none (the tree builder finds no layout for its dummy inverters, CTS-0118)
wire estimate               M5 resistance and capacitance (``set_wire_rc -clock -layer M5``)
clock routing layers        M4 to M7
SRAM clock pins             taken off the tree before it is built, then one ``BUFx12`` per SRAM at leaf depth
repair after the tree       setup at both corners, then hold
=========================== =====================================================================================

The platform estimates every clock wire at 51 ohm/um, while the tree routes on M4 to M7, where M5 has 19 ohm/um.
The stock figure overstates the insertion delay by about 40% and builds the tree for the wrong load, so the clock wires are estimated as M5.

One strong buffer type keeps the slew at every clock pin low at SS, where the tree is built to the 60 ps that sign-off allows at typical.
Small leaf clusters keep the leaf wires short, because the leaf wire, not the buffer, sets the slew at a register.

The tree builder gives the 955 clock gates a tree of their own and builds a subtree below each gate.
Without level balancing, the first tree on the placed database of run place-a-1 spread the ``clk`` arrivals at the registers from 287 to 865 ps at SS, because the gated branches came out deeper than the free ones.
With balancing the registers lay between 628 and 710 ps (5th to 95th percentile, estimated wires, run tree-a1-3 in ``runs/clock-tree-a1.rst``).
Non-default rules are left off because timing repair after the tree has stopped with ODB-0445 on ASAP7 when the tree's nets carried one.

SRAM clock pins
---------------

The tree builder puts macros on a tree of their own, and on an earlier ASAP7 block this clocked the SRAMs up to 150 ps before the registers that exchange data with them, which turned into hold buffers on every SRAM input.
The 13 SRAM clock pins are therefore disconnected before the tree is built.
Afterwards each SRAM gets a ``BUFx12`` of its own, placed beside the leaf buffer nearest to its clock pin and driven by the same net, so it sits at the depth of the leaf buffers.
It drives the long wire to the pin alone (up to about 75 um for the slot-buffer banks, whose pins lie on one long edge), which would otherwise slow every register on a leaf net.
Only nets reached through buffers are candidates, so no SRAM is ever clocked from a gated branch, and clock gates do not count as registers when a leaf is chosen, because the leaves of the gates' own tree lie about 150 ps ahead of the registers' leaves.
An SRAM hung one level above the leaf buffers was tried on the same tree, to give the SRAM reads (240 ps from clock to data at SS) more of the cycle.
The read paths gained nothing, and SRAM-input misses among the 2,000 worst endpoints rose from 31 to 50, so the leaf depth stays.

Timing after the tree
---------------------

The port budgets count from the registers' mean clock arrival, so the flow constraints are read again once the tree is built (``::clock_tree_built`` set).
Setup is then repaired with a margin of 10 ps and hold with a margin of 15 ps, at the slow and fast corners together.
The hold margin covers the difference between placement estimates and extracted wires at FF (6 ps on an earlier ASAP7 block) and the 4 to 6 ps that hold loses when the block is timed flat at the top.

``test_mode`` is free in the flow constraints, so the timer infers a clock-gating check at each clock mux, whose hold side is missed by several nanoseconds and would be repaired with a long chain of buffers on ``test_mode``.
``test_mode`` is static while any clock runs, and each mode's constraints hold it by case analysis, so the flow sets a false path from ``test_mode`` in its own sessions.
This exception is in the flow scripts, not in a constraints file, and it is never seen by sign-off.

In shift mode the ring tree and the core tree both carry ``scan_clk``, and a chain that passes from a ring register to a core register crosses from the short tree to the long one.
Those hops are left to hold repair.

Checks
------

``scripts/clock_arrival.tcl`` reads the final database with its extracted parasitics, one corner a session (SS, TT, FF), and prints for ``clk`` and ``cfg_clk`` the insertion delay and skew over all registers and over the registers on port paths.
It fails when an SRAM clock pin lies further from the registers' mean arrival than 5% of the period or 30 ps, whichever is larger, or when a register has no propagated arrival.
The port-register skew itself is judged by sign-off and only printed here.

Figures
-------

The routed database of the frozen RTL (run route-a6, tree of cts-a6) gives, in the finish stage's report on extracted parasitics with both corners loaded, ``clk`` register latencies from 335.8 to 923.7 ps and a worst clock-pin slew of 387.3 ps at a leaf buffer behind a clock gate of part-1 recovery's deinterleaver; the sign-off of the same make finds the core clock mux's ``scan_clk`` input at 785.3 ps of slew (run signoff-a6).
The clock-arrival check had not run on it when this was written.
The earlier figures below are those of the clock-tree database of run cts-a1 (placement of place-a-1, tree and repair of ``flow/cts.tcl``), with wires estimated from placement and the clock wires as M5.
They are not sign-off figures.

=============================== ============ ============ ============ ==========================================
figure                          SS           TT           FF           source
=============================== ============ ============ ============ ==========================================
``clk`` registers' mean arrival 705.2 ps     not printed  not printed  clock-arrival check
``clk`` register spread         440.0 ps     not printed  not printed  clock-arrival check, earliest to latest
``clk`` 5th to 95th percentile  598 to 708   --           --           all clock pins, ``runs/cts-a1.rst``
worst clock-pin slew            273.1 ps     --           --           flow report, both corners loaded
SRAM offset from register mean  +196.1 ps    +183.4 ps    +179.2 ps    clock-arrival check, slot-buffer banks
=============================== ============ ============ ============ ==========================================

The SRAM offsets and the slew miss the bounds above, and both are listed as open.
A trial of the stage that balances the gated branches, delays the ring's tree to the core's and hangs the SRAMs by arrival is recorded in ``runs/cts-a7.rst``; it is on branch ``cts-a7`` and not yet in this flow.
