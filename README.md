# UCIDMX

UCIDMX is the speculative CSI part-2 demultiplexer of one uplink pipeline of a 5G baseband accelerator.
It takes the demapper's LLRs for a PUSCH allocation that carries CSI, decodes CSI part 1 with a CRC-aided list-4 SC polar decoder, and meanwhile stores every other LLR with four candidate classifications.
The decoded part 1 selects a candidate, and the stored LLRs leave as two dense 16-LLR streams, CSI part 2 and UL-SCH, beside a part-1 report.
It is one hardened block in ASAP7 at 1.0 GHz, with 13 SRAM macros in an L-shaped outline, and a revision B whose outline loses a strip off the east edge.

![placement density of revision A after the clock tree (run cts-a1): slot-buffer banks under the north edge, channel memory at the west edge, maps in the south arm, path memories east of the corner, the notch shaded; red is dense, blue sparse](runs/cts-a1-density.png)

**Status: not signed off.** The RTL of commit 98629b1 has been placed (run place-a-5) and misses the placement timing target by 2.4 ps. The first clock tree (run cts-a1) and a first global route (run grt-a1) were built on the older placement of place-a-1; the global route overflows, so no detailed route, GDS or layout sign-off has been run. The synthesized size is far over the plan. Open items are listed in `signoff/pending`.

## Targets and results

Each figure names its run; `runs/README.rst` gives the commit of each run.

| target | requirement | result | run |
|---|---|---|---|
| core clock | 1.0 GHz at SS 0.63 V 100 C, hold at FF, 5% OCV | -52.4 ps at SS after placement (estimated wires, ideal clocks), 2.4 ps short of the placement target; on an older placement after the clock tree, -187.9 ps setup and -289.7 ps hold (FF) | place-a-5; cts-a1 |
| ingress rate | at least 16 LLRs a cycle | 16.0 | bench `test=workload` |
| verdict to first part-2 LLR | at most 8 cycles | 5 | bench `test=workload`, `test=ulsch_lead` |
| leaf loop | one cycle | one cycle, `scripts/leaf_loop.tcl` on the clock-tree database with estimated wires | cts-a1 |
| decode of a 512-bit part 1 | about 2,000 cycles after the last part-1 LLR | 2,148 (C = 1,981 in the decoder) | bench `test=sizes` |
| cells | about 50,000 planned, at most 150,000 synthesized | 224,192, missed | synthesis of place-a-5 |
| utilization | 50% of the L (revision A), 55% (revision B) | 50.32% and 55.19% after stitching | place-a-5 |
| SLVT share | at most 35% of cells | 12.3% after placement | place-a-5 |
| static IR drop | at most 3% per rail | not run | |
| port budgets | west 400 ps, south 450 ps, east 500 ps, north 2 ns | in the SDCs, not yet judged after routing | |
| sign-off | SIGNOFF PASS | lock, design, bench, coverage and mutants pass, and the early check of constraints and taps passes on the stitched database of place-a-4; the rest is open | tbh2-bench, tbh2-coverage, tbh2-mutants, early-a4 |

## Sign-off

The project's sign-off is the installed `signoff` command, which the project needs and does not contain.
`signoff/ucidmx.toml` configures it for the block and includes `signoff/ucidmx.limits.toml`, the specification's limits, kept unchanged.
Only SIGNOFF PASS counts as signed off.
The project's own scripts cover what the command does not measure: the scan shift simulation through every chain, a four-state simulation in which no control output is unknown after reset, the SLVT share, the floorplan and scan targets, the leaf-loop path and the part-2 latency figure, and the SRAM clock arrivals (`make own-checks`).
The block is one level, so its own timing is its flat timing.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model self-check and sizing sweep, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement and scan stitching with the floorplan check, and `signoff run --early` on that database |
| `make place` | synthesis and the flow through placement, into `build/ucidmx/` |
| `make gds` | the flow on to routing, GDS and the layout pictures |
| `make signoff` | everything from a clean checkout to GDS, then `signoff run signoff/ucidmx.toml` and the project's own checks |
| `make own-checks-selftest` | feeds each own check a broken copy of a good input and fails if any check passes it (`scripts/README.rst`) |
| `python3 -m model.make_cases` | writes the test cases in `tests/cases/` |

`build/` holds every result and is not committed. A stage is redone when the content of its inputs changes (`scripts/stage.sh`).
The flow needs OpenROAD, OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog, KLayout and Python 3 with NumPy.

## Contents

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `tb/` | the self-checking top-level testbench and a model of the one SRAM that the kit ships without one |
| `model/` | the Python reference model, the case generator, the decode-cycle formula and the part-1 bank sweep |
| `tests/cases/` | test cases generated by the model |
| `constraints/` | `func.sdc` and `shift.sdc` for sign-off, `flow.sdc` for the flow's repair |
| `flow/` | synthesis settings and the Tcl stages of the flow |
| `scripts/` | the stage runner and the project's own checks |
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `doc/` | specification, interface, floorplan, clock tree, design review and the units' sections |
| `runs/` | the table of runs, their records and layout pictures |
