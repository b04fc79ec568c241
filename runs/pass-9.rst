Pass-9: the report's counters on a reset tap of their own
==========================================================

Pass-9 lays out the RTL of commit ab67c84, which is pass-8's RTL (c6b920c) with one change for timing: the report's step registers and counters take a reset tap of their own.
Pass-8's databases were not on this machine, so pass-9 starts again from synthesis, on both revisions side by side at four threads each.

The RTL change
--------------

On place-8 the worst paths of both revisions ran from the report's one reset tap (``g_reset_tap[11]``) to the report's status counters, through about 900 ps of buffered wire on revision A (-95.9 ps at SS, ``runs/pass-8.rst``).
The taps are copies of one register, so a seventeenth tap (``TAP_COUNTERS``) that resets only the report's step registers and counters changes no cycle, and the placer is free to put it beside them.
The same change on an earlier branch (place-8r) took revision A's placement to +4.9 ps at SS.

Run fn-9 (``signoff run --only lock,design,bench,coverage,mutants -j 4``) passes all five on ab67c84: bench 17 of 17 with the stream-rate and release cases, coverage, and mutants 28 of 30 and 19 of 20 in control logic, with the three survivors argued in ``tb/README.rst``.
Run synth-9 gives 224,748 cells in 9.5 min (1.6 GB).

The hold ECO's route (probe eco-gcd)
------------------------------------

The hold and slew ECO after routing (``flow/eco_hold.tcl``) had not run on any routed database.
Its route step kept every wire but those of the repaired nets and routed those nets in a new session.
To try that on a design that routes in minutes, the committed script of ab67c84 was run on the flow's example design gcd, routed by the flow scripts with LVT and SLVT cells, with a hold margin of 40 ps so that the repair inserts buffers.

- The repair step inserted 25 hold buffers. The database it wrote had 395 wired nets of 455, against 420 of 430 before, so the repair itself had removed the wires of the nets it split.
- The route step, beside the kept wires, counted all 3,149 guides, reported pins not reached on untouched nets (``dpath.a_lt_b$in0[12]`` and others) and connectivity breaks (``checkConnectivity break, net _029_``), and stopped with a segmentation fault.
- A detailed route of the unchanged routed example, in a session of its own, routed every net again from pass 0, so a route in a new session does not keep the wires it reads.
- The route step with every signal wire removed first (the script's ``all`` form) ended with no violation.

The route step now removes every signal wire and routes the whole design from its guides, which costs as long as a detailed route, and it is skipped where the repair changed no cell.
``scripts/eco_route_probe.sh`` runs the probe again on the script as it stands.
With a hold margin of 0 ps the repair step finds nothing to repair on the example, changes no cell, and the route step passes the database through.
