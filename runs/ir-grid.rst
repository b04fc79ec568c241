ir-grid
=======

The static drop of the two-column grid of pass-2, and of the four-column grid that replaces it, on one placement.
The placed database of pass-2 (``3_3_place.odb``, before any clock tree) was copied into a build folder of this run and not changed.
``scripts/grid_drop.tcl`` computes the drop as the finish stage does: M8 and M9 get the extraction rules' resistance, the other layers and vias the platform's RC settings, ``analyze_power_grid`` runs at the slow corner (0.63 V) with wires estimated from placement and the tool's default activity, and the grid is fed over the whole M9 straps.
It also writes each resistor's current and each supply pin's voltage, which ``scripts/grid_stacks.py`` sums into stack currents and ranks.
The four-column grid was drawn over the same placement with ``flow/regrid_trial.tcl`` (26 December, 05:43 UTC, four threads), and the grid stage (``flow/pdn.tcl``) was run once on a copy of pass-2's floorplan database to see that it builds, which it did without warnings and with ``check_power_grid`` passing on both nets.

Results
-------

The probe's lines (``report_power`` gives 26.6 mW at the slow corner, the grid analysis 25.3 mW):

.. code-block:: text

   grid                    VDD worst         VSS worst         average drop VDD/VSS
   old, nine columns       5.15 mV  0.82%    3.04 mV  0.48%    26.7 / 26.4 uV
   two columns (pass-2)    6.56 mV  1.04%    5.13 mV  0.81%    64.7 / 63.8 uV
   four columns            5.44 mV  0.86%    3.80 mV  0.60%    43.4 / 42.7 uV

The old grid's figures are those of the pass-2 record, read with the same analysis on the same placement.
The worst pin is ``u_core_clock_mux.u_mux`` at (154.82, 299.97) um on VDD and (154.82, 299.70) um on VSS, in the top row, with its select inverter and the ring's clock mux beside it.
Before the tree is built this mux drives the whole clock net, which makes it the largest single load on the grid.
Beyond the cells around the two muxes, the worst pins lie near the south edge (x 130 to 180 um, y 2 to 30 um), the tenth at 1.7 mV (VDD) and 1.6 mV (VSS) before the change and 1.2 mV on both after it.
Half of all pins saw less than 0.07 mV on the two-column grid.

Where the drop is
-----------------

Both nets are fed over the whole M9 straps, so the straps take almost none of the drop, and a cell's drop lies in the stacks next to it and in the rail between them.
The stacks' currents (``scripts/grid_stacks.py``; a stack's drop is its current times the resistance below):

.. code-block:: text

   grid          net  stacks   core current  mean     largest                 stack drop there  of the pin's worst drop
   two columns   VDD  28,892   35.97 mA      1.24 uA  76.3 uA at (156.4, 300)  3.53 mV           54%
   two columns   VSS  29,253   35.97 mA      1.23 uA  91.0 uA at (154.4, 299.7) 4.21 mV          82%
   four columns  VDD  28,892   35.97 mA      1.24 uA  85.8 uA at (156.2, 300)  2.49 mV           46%
   four columns  VSS  29,253   35.97 mA      1.23 uA  103.8 uA at (154.2, 299.7) 3.01 mV         79%

The rest of the worst VDD drop is in the rail, which carries the mux's current 1.6 um to the nearer stack and 3.8 um to the other one (M1 and M2 in parallel, about 28 ohm a micrometre).
The mux lies 0.46 um from a VSS stack, so on VSS the stack dominates.
The hundredth stack carries 8 uA and the median one 1 uA, so away from a few strong drivers the stacks cost under 0.4 mV.
The SRAM stacks (2,236 on VDD) carried 4.2 mA in all at the SRAMs' Liberty power, at most 11 uA each.
At the macro power that sign-off adds (2.0, 1.2, 0.5 and 0.5 mW), the smallest SRAM (``fakeram7_128x64``, 36 stacks) would put about 20 uA on its average stack and 25 uA on its busiest, about 1.2 mV, so the macro stacks keep two columns.

The cut counts were read from the databases' via definitions.
Every stack, old and new, has a single V5 cut, while V2 to V4 and V6 to V8 have as many cuts as columns.
With the platform's per-cut values (V2 and V3 17.2 ohm, V4 and V5 11.8, V6 and V7 8.2, V8 6.3) a stack of n columns has 68.9/n + 11.8 ohm:

.. code-block:: text

   columns  stack   M3/M5/M7 pad  closed per 5.4 um pair   M3 / M5 / M7 tracks closed per pair
   2        46.3 ohm  0.13-0.15 um  0.28 um    5%            8 / 6 / 4
   3        34.8 ohm  about 0.26    0.51 um    9%            14 / 11 / 8
   4        29.0 ohm  0.36-0.37 um  0.74 um    14%           21 / 15 / 12
   6        23.3 ohm  about 0.60    1.20 um    22%           33 / 25 / 19
   9 (old)  19.5 ohm  0.94 um       1.88 um    35%           52 / 39 / 29

Each column beyond two adds 0.114 um to every pad, 0.228 um to each strap pair, which is 6.3 tracks of M3 (0.036 um pitch), 4.8 of M5 and 3.6 of M7 (0.048 and 0.064 um), or 4.2% of each layer's vertical tracks.
The pad widths of two and four columns were measured on the databases, the others follow from the pitch.
Seven columns would pass the 640 nm maximum width of M7.
Because of the single V5 cut, the stack's resistance falls slowly beyond four columns: six columns would take 5.7 ohm off for another 8.4% of the vertical tracks.

Choice and what it gives
------------------------

Four columns for the rails' stacks (commit 740e56d) recover, on the worst placed pins, 1.12 mV of the 1.41 mV that the two-column grid lost on VDD and 1.33 of 2.09 mV on VSS, and keep 71% of the vertical tracks that the narrow stacks freed.
The global route below then weighed more than the drop: the grid was set back to two columns (the merge of this run into main), because the estimate for the workload stays well inside the 3% limit with two columns and the overflow is the block's open miss.

The flow's global-route stage was run on the four-column grid over the same placement, as run grt-place-p2-adj had run it on the two-column grid (three threads, 5 congestion passes, no repair, the halved vertical reductions; 26 December from 06:14 UTC; the overflow was printed after 36 min, most of it pin access, and the run was then stopped in its timing report).
The router's resources after the layer reductions and its overflow:

.. code-block:: text

   layer  two columns (grt-place-p2-adj)    four columns
          resources   usage   overflow      resources   usage   overflow
   M2     1,503,394   60.8%   12            1,503,464   60.8%   25
   M3     3,408,868   40.5%    1            3,077,881   43.0%   35
   M4     2,427,285   50.6%   24            2,427,285   51.0%   60
   M5     2,912,856   17.0%    1            2,650,429   19.4%   24
   M6     2,597,871   30.2%   47            2,585,855   30.9%   90
   M7     2,482,086    6.1%    1            2,293,573    7.2%   11
   total                       86                               245

Four columns take 9.7%, 9.0% and 7.6% of the router's M3, M5 and M7 resources, a little more than the 8.4% of tracks reckoned above, and the overflow rises from 86 to 245, on the horizontal layers as well as the vertical ones.
That is still far below the 1,934 of grt-a6 on the old grid, but where the new overflow lies was not read, and no clock tree was in either run.
Three columns would split the difference (34.8 ohm, 4.2% of the tracks); they were not tried.

The finish stage's analysis of route-a6 read 3.01% (VDD) and 3.67% (VSS) on the old grid at 265 mW of default activity, and the sign-off's ``ir`` check of signoff-a6 passed at the workload's 104.6 mW (its figure is not in that record).
Where the routed worst pin is, and how much of its drop lies in the stacks, was not read.
If it behaves as the placed worst pins do (drop rising by the same factor over the old grid), the finish stage would read about 3.2% and 4.6% with four columns, against 3.8% and 6.2% with two; scaled to the workload's current (149 mA at 0.7 V against 421 mA at 0.63 V, a factor of 0.32 in percent), about 1.0% and 1.5% with four columns and 1.2% and 2.0% with two.
These are estimates, not runs.
The default-activity figure of the finish stage is not the specification's check, and on VSS it is expected to stay above 3% whatever the stacks, as it was on the old grid.

What did not run
----------------

The sign-off's ``ir`` check (``signoff run signoff/ucidmx.toml --only ir -j 2``, the placed database standing as ``6_final.odb`` in this run's build folder) ended after 1,195 s with an error, because it extracts parasitics from the routing:

.. code-block:: text

   ERROR ir           0 of 1 items passed, 1195 s
           error run: extraction found no routed net

So its figure for either grid is known only on a routed database.
The probe's activity is the tool's default, not the workload's, and the placement has no clock tree, whose buffers and their stacks carry the largest currents in a routed block.
Whether the added overflow turns into shorts was not checked at detailed route.
A second V5 cut would take 5.9 ohm off every stack without closing a track; how to make the grid generator draw it was not found.

Sign-off on a routed database
-----------------------------

The sign-off's ``power`` and ``ir`` checks ran on pass-4's routed database (route-p4-td3, with this grid of two cut columns on the rails' stacks) in a run of their own (run signoff-ir-p4, ``signoff run signoff/ucidmx.toml --only power,ir -j 2``, 27 December, 1,647 s and 3,081 s).
Both passed.
The workload (``test=workload``, seed 1, 3,620 ns) draws 113.5 mW at TT, of which 53.2 mW in the memories (what their Liberty gives), 28.8 mW in the clock network and 2.4 mW of leakage, with every pin of the netlist annotated.

.. code-block:: text

   drop/VDD pass 0.99786 % (at most 3), 6.98 mV at u_polar_dec.path_memory[0].u_memory.u_macro (311.192, 12.96)
   drop/VSS pass 0.74371 % (at most 3), 5.21 mV at u_polar_dec.path_memory[3].u_memory.u_macro (342.912, 49.152)

The check takes the supplies as ideal over the 83 pin shapes of each rail on M9, and says that the memories' share comes only from their Liberty, so the figures are estimates of the tool's own kind.
The worst drops lie at the path memories east of the corner, far from no pin.
The route of that database is not clean (22,693 router violations around the L's inner corner, away from the worst drops), and the grid has not changed since, so the figure stands for pass-5 until its own route is judged.
