Runs
====

Every run that decided something, in order.
Slacks are at SS in functional mode from the flow's own reports with ideal clocks and estimated wires, not from sign-off, unless the row says otherwise.
Areas are standard cells without macros.

============== ======= ================ ========== ============== ====== ========= ===== ============ ===========================================
run            commit  stage reached    WNS (ps)   TNS (ps)       hold   overflow  DRC   area (um2)   record
============== ======= ================ ========== ============== ====== ========= ===== ============ ===========================================
synth-1        fed5a82 synthesis        not timed  not timed      --     --        --    about 34,000 258,288 cells, five times the plan (``pe_per_path.rst``)
floorplan-a-1  fed5a82 floorplan        --         --             --     --        --    38,039       ``floorplan-a-1.rst``
place-trial-1  fed5a82 placement        -1,103.7   -2,990,779     --     --        --    57,972       ``place-trial-1.rst``
synth-2        a464193 synthesis        not timed  not timed      --     --        --    about 34,500 224,985 cells
place-a-1      a464193 placement        -85.6      -44,360        --     --        --    54,606       ``place-a-1.rst``
tree-a1-1..4   6ea2bc5 clock tree       see record see record     --     --        --    --           ``clock-tree-a1.rst``, on place-a-1
cts-a1         d43576a clock tree       -187.9     -98,341        -289.7 --        --    59,323       ``cts-a1.rst``, on place-a-1, propagated clocks
grt-a1         d43576a global route     not timed  not timed      --     6,344     --    59,323       ``cts-a1.rst``, five congestion iterations
place-a-2      d43576a placement        stopped    stopped        --     --        --    --           ``place-a-2.rst``, synthesis buffers removed
place-a-3      be0c4a4 placement        -485.2     -395,282       --     --        --    54,771       ``place-a-3.rst``
place-a-4      5e35ddd placement        -272.1     -56,536        --     --        --    54,735       ``place-a-4.rst``, RTL 7db048b
place-a-5      98629b1 placement        -52.4      -4,187         --     --        --    54,868       ``place-a-5.rst``
cts-a4         f9cb417 clock tree       -287.4     -137,765       -211.2 --        --    59,460       ``cts-a4.rst``, on place-a-4, propagated clocks
grt-a4-1       ca1faa8 global route     lost       lost           --     17,917    --    59,460       ``cts-a4.rst``, 10 congestion passes, database lost (EST-0005)
grt-a4-2       aa90d81 global route     -286.5     not read       -372.6 6,459     --    59,460       ``cts-a4.rst``, 5 passes, no repair, lower M4 and M6 adjustments
route-a4       44ab9b8 GDS              -471.5     -1,024,417     -416.6 --        11887 59,460       ``route-a4.rst``, on grt-a4-2: five router passes, no repair, extracted parasitics
place-a-6      d273a11 placement        -7.6       -7.6           --     --        --    54,578       ``place-a-6.rst``
cts-a6         d273a11 clock tree       -123.1     -30,789        -234.6 --        --    59,338       ``cts-a6.rst``, on place-a-6, propagated clocks
grt-a6         390fede global route     -197.3     not read       -324.4 1,934     --    59,338       ``cts-a6.rst``, 5 passes, no repair
early-a6       ba32220 early sign-off   --         --             --     --        --    --           ``signoff run --early`` on the stitched database of place-a-6: lock, placement (taps), sdc, constrained and exceptions pass
mut-d273a11    d273a11 function         --         --             --     --        --    --           bench 16/16, coverage 98.9% lines and 97.6% branches, mutants 30 of 30 and 19 of 20 in control logic
route-a6       7e40d4a GDS              -328.8     -437,173       -364.5 --        7542  59,338       ``route-a6.rst``, ``make signoff`` in a fresh clone: grt-a6 from the cache, five router passes, no repair, extracted parasitics
signoff-a6     7e40d4a sign-off         see record see record     --     --        --    --           ``signoff-a6.rst``, the sign-off step of the same make on route-a6; design, bench, coverage, mutants pass; rtl open
cts-a7         34a7ea1 clock tree       -83.2      -12,328        -69.1  --        --    59,570       ``cts-a7.rst``, branch ``cts-a7`` on place-a-6: gated branches, ring tree and SRAM clocks balanced after the tree
place-p2       f37df74 placement        -0.8       -0.8           --     --        --    54,229       ``pass-2.rst``, branch ``pass-2`` from an empty cache: two-cut grid stacks, 112 lockup latches
cts-p2c        c439773 clock tree       -167.0     -13,940        -68.3  --        --    59,019       ``pass-2.rst``, on place-p2: SRAM clock lines with repeaters; a clock-gate enable from ``in_desc_valid`` is the worst path
grt-p2b        466f7b1 global route     -232.0     not read       -132.1 730       --    58,945       ``pass-2.rst``, trial on tree p2b with the vertical reductions before 466f7b1; 5 passes, no repair
grt-p2c        466f7b1 global route     -245.6     not read       -135.5 284       --    59,019       ``pass-2.rst``, the branch's stage on cts-p2c: 5 passes, no repair, halved vertical reductions
rtl-1          9565cb2 synthesis        --         --             --     --        --    --           ``rtl-names.rst``: rtl check on the synthesized netlist, packed arrays and one candidate register: 80 of 45,081 next states differ (4,699 before)
rtl-2          43029e1 synthesis        --         --             --     --        --    --           ``rtl-names.rst``: constant pattern bit; rtl check 0 differences, 9 points by simulation only; 224,106 cells
stitch-b-1     43d3442 stitching        --         --             --     --        --    --           ``stitch-b-1.rst``: both revisions to stitching, pin comparison passes, 50.23% and 55.22%
handoff-p2c    7ae74d9 hand-off views   --         --             --     --        --    --           ``handoff-p2c.rst``: views on grt-p2c's database; LEF and files pass, timing models up to 276 ps optimistic
ir-grid        8c2443c placement        --         --             --     245       --    --           ``ir-grid.rst``: four cut columns, placed drop 0.86% / 0.60%; overflow 86 to 245, two columns kept
fp-a           d70937a global route     not read   not read       --     183       --    --           ``pass-3.rst``: new floorplan, stitched database without a tree, 5 passes
fp-b           d70937a global route     not read   not read       --     222       --    --           ``pass-3.rst``: as fp-a with the west bank pair flush with the west edge
cts-t1         a90d719 clock tree       --         --             --     --        --    --           ``pass-3.rst``: tree only on place-p2, small gates direct; free registers 527 ps
cts-t3         a90d719 clock tree       --         --             --     --        --    --           ``pass-3.rst``: late gates on clock lines, stopped after review CK-1 to CK-6
cts-t4         f02b6f0 clock tree       --         --             --     --        --    --           ``pass-3.rst``: gates cloned, registers 477 to 525 ps (5-95%), scan hops across nets 34,421 to 10,960
place-p3       e76655a placement        -4.5       -5.3           --     --        --    54,430       ``pass-3.rst``: new floorplan and RTL fb6c60c, 232,662 cells, SLVT 12.7%
place-p3b      e76655a placement        -32.8      -35.8          --     --        --    --           ``pass-3.rst``: revision B, 231,513 cells, SLVT 12.3%
cts-p3         0c5b6c3 clock tree       -192.8     -15,790.6      -51.8  --        --    56,746       ``pass-3.rst``: cloned gates, 6,980 hold buffers, 59.6 min; worst at code slot 3's gate enables
cts-p3b        0c5b6c3 clock tree       -6.5       -25.7          12.1   --        --    56,385       ``pass-3.rst``: revision B, about 1,080 hold buffers, 54.0 min
grt-p3         0c5b6c3 global route     -187.8     -81,507.8      -87.0  618       --    --           ``pass-3.rst``: on cts-p3, 5 passes, no repair; bank read words below the third bank
grt-p3b        0c5b6c3 global route     -154.5     not read       -45.5  310       --    --           ``pass-3.rst``: revision B on cts-p3b, 5 passes, no repair
handoff-p3     a9bea9b hand-off views   --         --             --     --        --    --           ``handoff-p3.rst``: models on grt-p3's database; inputs exact without derates, 26 of 36 figures optimistic at each corner
place-p4       88342e5 placement        -28.0      -155.8         --     --        --    54,391       ``pass-4.rst``: descriptor staging RTL (4b651e8), bank channels without rows; 232,826 cells, SLVT 12.5%
place-p4b      88342e5 placement        -10.5      -22.4          --     --        --    54,284       ``pass-4.rst``: revision B
trial-p4       88342e5 global route     not read   not read       --     377       --    --           ``pass-4.rst``: place-p4's stitched database without a tree, 5 passes (fp-a 183)
trial-p4b      88342e5 global route     not read   not read       --     160       --    --           ``pass-4.rst``: revision B, as trial-p4
trial-p4-adj   88342e5 global route     not read   not read       --     217       --    --           ``pass-4.rst``: as trial-p4 with M4's reduction at 0.15
trial-p4-50    88342e5 global route     not read   not read       --     0         --    --           ``pass-4.rst``: as trial-p4 with up to 50 passes; clean after 16
trial-c        5b892db global route     not read   not read       --     689       --    --           ``pass-4.rst``: centre-channel banks on branch fp-centre, not taken
cts-p4         88342e5 clock tree       -148.5     -31,547.7      13.4   --        --    56,754       ``pass-4.rst``: 8,281 hold buffers; -86.9 ps with the SDC of d9653cf
cts-p4b        88342e5 clock tree       -46.5      -570.4         12.1   --        --    56,333       ``pass-4.rst``: 7,449 hold buffers; -44.3 ps with the SDC of d9653cf
repair-p4      d9653cf clock tree       -18.1      -58.3          14.9   --        --    --           ``pass-4.rst``: cts-p4 repaired again with the SDC of d9653cf, 33 min
repair-p4b     d9653cf clock tree       -3.3       -3.3           15.0   --        --    --           ``pass-4.rst``: cts-p4b repaired again with the SDC of d9653cf, 20 min
grt-p4         d9653cf global route     -695.3     -531,496.7     -112.1 0         --    --           ``pass-4.rst``: on repair-p4, clean after 17 extra passes; detours cost the timing
grt-p4b        d9653cf global route     -565.4     -242,163.5     -16.7  0         --    --           ``pass-4.rst``: on repair-p4b, clean after 18 extra passes
route-p4       1d7eaba detailed route   --         --             --     --        --    --           ``pass-4.rst``: first router pass only, 156,352 violations (55 min, 7 threads, 28.8 GB); not finished; revision B's killed for memory
grt-p4-td      27546f3 global route     -62.0      not read       -2.1   0         --    --           ``grt-td.rst``: on repair-p4, critical nets 10% and resistance-aware, 17 extra passes; its repair stopped with GRT-0183 and the route was lost
grt-p4b-td     27546f3 global route     -39.7      not read       -6.0   0         --    --           ``grt-td.rst``: on repair-p4b, as grt-p4-td, 18 extra passes; stopped in its repair, route lost
grt-p4-cugr    27546f3 global route     -1,654.5   not read       -56.5  83,861    --    --           ``grt-td.rst``: CUGR, not taken
grt-p4-td2     27546f3 global route     -62.0      -3,628.4       -2.1   0         --    --           ``grt-td.rst``: the stage through make with the kept settings, repeating grt-p4-td; 82.7 min, 11.1 GB
grt-p4b-td2    27546f3 global route     -39.7      -1,507.5       -6.0   0         --    --           ``grt-td.rst``: grt-p4b-td again, route saved before the repair, which was stopped after 22 min
cts-p5         2d25c6a clock tree       -127.5     -1,877.1       11.4   --        --    56,446       ``cts-p5.rst``: on place-p4, reworked tree (branch clk6); SS skew of core registers 165.6 ps; 7,882 hold buffers
cts-p5b        d9d2b03 clock tree       -64.2      -1,280.1       7.7    --        --    56,398       ``cts-p5.rst``: refitted line estimate, early far leaves delayed; SS skew 95.1 ps; 7,507 hold buffers
cts-p6         d15eb54 clock tree       stopped    stopped        --     --        --    --           ``cts-p6.rst``: latches on the nearest leaf of their launching tree, far registers lined, ring balanced at FF; tree SS skew 84.3 ps, no clock sink over 60 ps at TT; stopped in setup repair (84 min)
route-p4-td    d81d002 detailed route   --         --             --     --        --    --           ``grt-td.rst``: on grt-p4-td2, 11 threads; 169,321, 87,673, 90,465 and 47,081 violations after passes 0 to 3 (about 35 min each, 30.7 GB); not finished at landing
grt-p5b-td     db03f15 global route     -47.1      -3,500.9       -14.9  0         --    --           ``grt-td.rst``: cts-p5b's reworked tree; hold -14.9 ps is scan_clk at SS (scan inputs); worst clock-tree slew 91.0 ps; 113.0 min, 10.7 GB
route-p4-td3   db03f15 detailed route   --         --             --     --        22693 --           ``grt-td.rst``: on grt-p4-td2, bounded at 9 passes, 293.0 min at 11 threads, 29.9 GB; the violations sit in 67 bins around the L's inner corner (``route-p4-td3-violations.png``)
eco-p4-td3     db03f15 finish           -326.4     -182,799.0     -22.3  --        22693 --           ``grt-td.rst``: ECO pass-through and finish on route-p4-td3, extracted parasitics; hold at FF lost at most 13.6 ps to extraction against placement estimates
cts-p7a        8cdae14 clock tree       -67.2      -1,782.9       8.5    --        --    56,431       ``cts-p7.rst``: repair alone on cts-p6's tree at SS and FF, setup bound 600; 31.6 min, 6.0 GB, 7,769 hold buffers; cts-p7b without the bound -65.7 ps, -816.2 ps in 63.7 min
signoff-rtl-p4 227d2e8 sign-off         --         --             --     --        --    --           ``rtl-names.rst``: rtl check on route-p4-td3's final database, every item passes (8 of 136,570 points by random runs); pending row removed
signoff-ir-p4  227d2e8 sign-off         --         --             --     --        --    --           ``ir-grid.rst``: power and ir on route-p4-td3's database, both pass; 113.5 mW at TT, drop 1.00% VDD and 0.74% VSS on the current grid
base0          c72073a global route     not timed  not timed      --     128,831   --    --           ``pass-5.rst``: pass-4's placement routed without rip-up at the placer's reductions; worst 10 um bin 1,964, in the box where route-p4-td3 failed
C25, B46       c72073a global route     not timed  not timed      --     104,098   --    --           ``pass-5.rst``: blockages over a quarter (C25) and 54% (B46, 107,284) of the box; the crowding moved beside them
A1             9bd6067 global route     not timed  not timed      --     52,611    --    --           ``pass-5.rst``: the placer judges routability with the global router; worst bin 593 (H), 1,099 at the notch corner (H+V); kept
D1             9bd6067 global route     not timed  not timed      --     55,185    --    --           ``pass-5.rst``: A1 with a 30% cap beside the notch corner; corner bin 437, ten risk bins against nine; not kept
Bbase0, BA1    9bd6067 global route     not timed  not timed      --     48,871    --    --           ``pass-5.rst``: revision B, pass-4's placement (118,253, 39 risk bins) against the new setting (4 risk bins, worst 512)
A1mild         9bd6067 global route     not timed  not timed      --     0         --    --           ``pass-5.rst``: A1 at the stage's reductions with rip-up, 11 passes; no guide bin over route-p4-td3's failing use
place-p5       9bd6067 placement        -21.9      -46.2          --     --        --    54,579       ``pass-5.rst``: global placer with the global router as its estimate; 234,403 cells; 74.6 min
place-p5b      9bd6067 placement        -97.1      -1,258.9       --     --        --    54,430       ``pass-5.rst``: revision B; worst path the step into the carry chain of truncs[31]; 73.0 min
cts-pass5      7bdeb70 clock tree       -97.3      -9,199.5       -65.0  --        --    56,702       ``pass-5.rst``: tree 72.2 min, bounded repair 55.4 min; hold -65.0 ps at SS on a scan hop into the ring, -27.8 ps at FF; 8,008 hold buffers
cts-pass5b     7bdeb70 clock tree       -162.2     -3,812.4       10.4   --        --    --           ``pass-5.rst``: revision B; tree 63.8 min, repair 28.8 min; setup on the step into the truncs[31] carry chain; hold met; 7,737 hold buffers
grt-pass5      7bdeb70 global route     -59.4      -3,321.4       -81.5  0         --    --           ``pass-5.rst``: 10 extra passes, 71.3 min, 10.8 GB; no guide bin at route-p4-td3's failing use (57 before); route-risk 18 bins (44 before); hold is scan_clk at SS
grt-pass5b     7bdeb70 global route     -91.0      -1,784.3       -11.3  0         --    --           ``pass-5.rst``: revision B; 10 extra passes, 68.6 min, 10.4 GB; route-risk 7 bins on the entry selection; hold -11.3 ps at FF
rr-pull        9039a99 route repair     -51.6      stopped        --     --        --    --           ``pass-5.rst``: step register moved to its loads' centre; setup repair stalled and was stopped
rr-pullb       9039a99 route repair     -272       stopped        --     --        --    --           ``pass-5.rst``: revision B, the same move; stopped with GRT-0228
rr-pass5       4940a8f route repair     -42.0      -792.1         0.5    0         --    --           ``pass-5.rst``: on grt-pass5; 50 endpoints below zero; 1,048 hold buffers; 38.0 min, 7.4 GB; hold at FF
rr-pass5b      c63ed7f route repair     -94.1      -753.5         12.9   0         --    --           ``pass-5.rst``: revision B, no buffer removal; 21 endpoints below zero; 681 hold buffers; 23.0 min
route-pass5u   c63ed7f detailed route   --         --             --     --        535   --           ``pass-5.rst``: from rr-pass5, 14 threads, 64 passes allowed; stalled over map 3 and stopped in its eleventh pass
route-pass5    c63ed7f detailed route   --         --             --     --        535   --           ``pass-5.rst``: the same bounded at nine; 532 markers over map 3 (M6 against the macro grid's pads), 87.8 min, 30.0 GB
grt-m6         c63ed7f global route     stopped    stopped        --     --        --    --           ``pass-5.rst``: trial, M6 over the macros reduced by 0.30; stopped after 18 extra passes (grt-pass5: 10) for memory
so-p5-logic    c63ed7f sign-off         --         --             --     --        --    --           ``pass-5.rst``: ``--only logic`` on route-pass5: size, structure, equiv, crossings and rtl pass
so-p5-layout   c63ed7f sign-off         --         --             --     --        --    --           ``pass-5.rst``: grid, placement and macros pass; lvs 35 shorts at map 3 and 55 M2 shapes missing from the GDS
so-p5-timing   c63ed7f sign-off         -213.9     -59,770        -23.6  --        --    --           ``pass-5.rst``: ``--only timing`` on route-pass5, sign-off figures; the worst setup is scan_in[8] against clk; 1,079 slew pins
eco-p5-1       c63ed7f ECO              stopped    stopped        --     --        535   --           ``pass-5.rst``: one repair round on route-pass5; repair_design stopped with RSZ-0074 (a route restored from the guides)
eco-p5-2       842dc5c ECO              -31.4      -299.2         5.0    --        --    --           ``pass-5.rst``: repairs on extracted wires before routing (flow SDC; 223 + 40 + 205 buffers); its route in the same session killed for memory at 45.9 GB
eco-p5-3       eb824a9 ECO              -31.4      -312.5         5.0    --        --    --           ``pass-5.rst``: repairs in a session of their own (474 port buffers); its route with the untouched wires kept killed for memory at 39.9 GB
eco-p5-4       6172db4 ECO to GDS       -157.7     -26,638.9      -4.9   --        563   --           ``pass-5.rst``: eco-p5-3's repairs, every net routed again from the guides (114.6 min, 31.1 GB); the repairs did not hold on the new wires (217 slew pins, up to 600.6 ps)
so-p5e-timing  334e516 sign-off         -157.7     -26,560        -5.6   --        --    --           ``pass-5.rst``: ``--only timing`` on eco-p5-4 with the changed SDCs: scan_in and the resets' first stages no longer miss; port_buffers 1 port (scan_clk); port skew 62.1 ps
grt-m3         1ef973e global route     -59.9      -5,101.2       --     0         --    --           ``pass-5.rst``: a further 0.15 off M6 over map 3; 18 extra passes, 65.2 min; the failing bins' guides 0.62 to 0.68 of M6 (route-pass5: 0.83 to 0.89)
rr-m3          1ef973e route repair     -36.0      -539.3         9.0    0         --    --           ``pass-5.rst``: on grt-m3; 51 endpoints below zero; 1,117 hold buffers; 39.3 min, 7.0 GB; hold at FF
route-m3       1ef973e detailed route   --         --             --     --        3     --           ``pass-5.rst``: from rr-m3, 14 threads, nine passes, 90.7 min, 30.1 GB; nothing over map 3 (route-pass5: 535); two M2 markers at the notch corner, one M6 over map 0
eco-m3-1       334e516 ECO              stopped    stopped        --     --        3     --           ``pass-5.rst``: Vt mode on route-m3; segmentation fault in the global router's callback on the first swap
eco-m3-2       597ef33 ECO              -92.1      -12,269.4      -10.7  --        3     --           ``pass-5.rst``: Vt mode, router opened around it; 678 swaps; 1,914 nets left without complete wires (so-m3-timing); 23.1 min
fin-m3         597ef33 GDS              -92.4      -7,336.4       -11.0  --        3     --           ``pass-5.rst``: finish and GDS of eco-m3-2; these figures and eco-m3-2's do not stand, because 1,914 nets of the database had no complete wires (so-m3-timing); 732 slew pins; flow's own drop 3.11% VDD, 3.77% VSS at default activity
so-m3-logic    597ef33 sign-off         --         --             --     --        --    --           ``pass-5.rst``: ``--only logic`` on fin-m3: size, structure, equiv, crossings and rtl pass (25.8 min)
fn-6           71f2707 function         --         --             --     --        --    --           ``pass-6.rst``: lock, design, bench 17 of 17 (new run ``release``), coverage and mutants pass
pc-before      43940e0 function         --         --             --     --        --    --           ``pass-6.rst``: bench on the decoder before the parity mend with the new cases; 7 of 11 runs fail
release-before 43940e0 function         --         --             --     --        --    --           ``pass-6.rst``: run ``release`` on the selector before the mend; fails (part 2 overwritten, then a time-out)
release-nohold 71f2707 function         --         --             --     --        --    --           ``pass-6.rst``: the mend without the release hold; assertion ``p2_start_kept`` fires at 781 ns
synth-6        71f2707 synthesis        not timed  not timed      --     --        --    --           ``pass-6.rst``: 225,208 cells (20,230 buffers), 10.8 min
sram-stitch    6d1dd39 stitching        -1,359.3   not read       --     --        --    --           ``pass-6.rst``: new SRAM derate, no repair, ideal clocks; map reads -131.1 to -169.8 ps
early-6        6d1dd39 early sign-off   --         --             --     --        --    --           ``signoff run --early`` on pass-6's stitched database: lock, placement, sdc, constrained and exceptions pass
place-6        6d1dd39 placement        -190.5     -5,521.2       --     --        --    54,698       ``pass-6.rst``: 702 port buffers; worst the report counters' carry chain behind the ``step`` wire; 85.0 min
place-6b       6d1dd39 placement        -49.5      -1,614.5       --     --        --    54,526       ``pass-6.rst``: revision B; worst the compactors' ``head_counts``; 64.9 min
sram-place     6d1dd39 placement        -190.5     not read       --     --        --    --           ``pass-6.rst``: SRAM paths on place-6: map reads -69.6 to -97.1 ps with the new derate
sram-place-old 6d1dd39 placement        -190.5     not read       --     --        --    --           ``pass-6.rst``: the same with the SDC's old SRAM derate; map reads -7.7 to 19.8 ps
cts-6          6d1dd39 clock tree       -237.4     -17,060.5      14.7   --        --    56,722       ``pass-6.rst``: tree 36.6 min, repair 22.5 min; 7,260 hold buffers; worst the report counters behind ``step``
cts-6b         6d1dd39 clock tree       -80.1      -2,433.6       14.8   --        --    56,422       ``pass-6.rst``: revision B; tree 34.4 min, repair 22.2 min; 7,613 hold buffers
grt-6          f82540c global route     -106.0     -9,493.4       -13.6  0         --    --           ``pass-6.rst``: 14 extra passes, 61.3 min, 10.9 GB; the counters and the maps' reads within 8 ps
grt-6b         f82540c global route     -90.8      -3,536.5       -10.8  0         --    --           ``pass-6.rst``: revision B; 13 extra passes, 55.5 min, 10.5 GB; worst the maps' reads
rr-6           f82540c route repair     -109.2     -2,940.2       14.3   0         --    --           ``pass-6.rst``: margins 40 ps and 20%; 127 endpoints, all the worst on the report counters; 28.4 min, 7.1 GB
rr-6b          f82540c route repair     -55.5      -1,784.0       13.9   0         --    --           ``pass-6.rst``: revision B; 128 endpoints, worst the maps' reads; 22.4 min, 6.8 GB
route-6        c3b2081 detailed route   --         --             --     --        2     --           ``pass-6.rst``: from rr-6, 14 threads, nine passes, 87.9 min, 32.0 GB; one M2 spacing marker pair at the notch corner
route-6b       ee51be2 detailed route   --         --             --     --        98    --           ``pass-6.rst``: revision B from rr-6b, 14 threads, nine passes, 95.6 min, 32.0 GB; 43 on M6 over map 2, 55 on M2 and M3 in the logic
eco-6          ee51be2 ECO              -102.2     -7,466.3       -8.6   --        2     --           ``pass-6.rst``: Vt mode on route-6, 874 swaps by odb; extracted wires, TNS -36,099.1 before; hold at FF; 307 slew pins
eco-6b         e392aab ECO              -88.0      -9,376.5       -1.9   --        98    --           ``pass-6.rst``: Vt mode on route-6b, 505 swaps (-110.1 ps, TNS -40,170.9 before); hold at FF; 355 slew pins
fin-6          346ec5f GDS              -102.2     -6,736.7       -8.6   --        2     56,944       ``pass-6.rst``: finish on eco-6, extracted wires (flow figures); 26.9 min, 16.4 GB; flow's drop 4.80% on VDD at default activity
fin-6b         e392aab GDS              -88.0      -9,344.4       -1.9   --        98    56,614       ``pass-6.rst``: revision B; 26.3 min, 14.9 GB; flow's drop 7.10% on VDD and 7.24% on VSS at default activity
so-6-fn        346ec5f sign-off         --         --             --     --        --    --           ``pass-6.rst``: ``--only function`` on fin-6: design, bench 17 of 17, coverage, gatesim 24 of 24 and mutants pass
so-6-decks     346ec5f sign-off         --         --             --     --        --    --           ``pass-6.rst``: ``--only decks`` on fin-6's GDS: drc (286 of 1,426 windows) and lvs pass but for their stale pending rows
own-6          346ec5f own checks       --         --             --     --        --    --           ``pass-6.rst``: on fin-6: floorplan, scan shift, reset unknowns, SLVT share 13.8%, leaf loop, part-2 latency 5 and clock arrival pass
own-6b         e392aab own checks       --         --             --     --        --    --           ``pass-6.rst``: on fin-6b: floorplan, scan shift, SLVT share 13.6%, clock arrival, leaf loop and pin comparison pass
so-6-main      346ec5f sign-off         -102.2     -6,679         -8.6   --        1     --           ``pass-6.rst``: logic, layout, timing and project subsets on fin-6, sign-off figures; shift hold -10.6 ps at SS; 307 slew pins at SS; IR drop 1.08%; clocks pass; routing 1 marker
so-6b-decks    e392aab sign-off         --         --             --     --        --    --           ``pass-6.rst``: revision B, killed by the kernel for memory, no verdict
so-6b-main     e392aab sign-off         --         --             --     --        --    --           ``pass-6.rst``: revision B, killed for memory after lock, size and structure passed
so-6b-lvs      e392aab sign-off         --         --             --     --        --    --           ``pass-6.rst``: revision B, ``--only lvs``: 22 shorts where route-6b left its violations
handoff-p6     104cbfd hand-off views   --         --             --     --        --    --           ``handoff-p6.rst``: models on fin-6 with its extracted SPEF, one corner a session; 26 of 36 figures optimistic at each corner, up to 228.3 ps at SS
rel-before-7   71f2707 function         --         --             --     --        --    --           ``pass-7.rst``: cases ``release_long`` and ``release_truncate`` on the selector of 71f2707; both time out
rel-try-7      --      function         --         --             --     --        --    --           ``pass-7.rst``: first form of the mend (not committed); ``release_truncate`` still hangs, an entry bound of 1,023 fires in ``release_long``
fn-7           6f156e3 function         --         --             --     --        --    --           ``pass-7.rst``: lock, design, bench 17 of 17 (``release`` with both new cases), coverage and mutants pass
synth-7        6f156e3 synthesis        not timed  not timed      --     --        --    --           ``pass-7.rst``: 224,282 cells, 11.5 min
early-7        1566322 early sign-off   --         --             --     --        --    --           ``pass-7.rst``: ``signoff run --early`` on the stitched database: lock, placement, sdc, constrained and exceptions pass; floorplan check passes
place-7        1566322 placement        -88.1      -1,430.2       --     --        --    54,661       ``pass-7.rst``: worst the maps' reads into ``u_p2_compactor.head_counts``; the counters are off the list; 55.8 min
place-7b       1566322 placement        -198.0     -1,711.5       --     --        --    54,630       ``pass-7.rst``: revision B; worst the carry chain of ``truncs[31]`` behind its step register's wire; 58.0 min
cts-7          ac940fe clock tree       -105.7     -2,960.9       13.5   --        --    56,757       ``pass-7.rst``: tree 40.9 min, repair 33.5 min; 8,476 hold buffers; worst ``in_desc_valid`` into ``u_ingress.descriptors.ready``
cts-7b         ac940fe clock tree       -196.4     -2,420.7       11.7   --        --    56,564       ``pass-7.rst``: revision B; tree 33.0 min, repair 29.6 min; 7,761 hold buffers; worst the truncation counter
grt-7b         763ec82 global route     -112.3     -4,250.5       -13.1  0         --    --           ``pass-7.rst``: revision B; 12 extra passes, 63.3 min, 10.2 GB; worst map 3's read into ``u_sch_compactor.head_counts``
grt-7          a609d2d global route     -91.4      -4,229.6       -20.2  0         --    --           ``pass-7.rst``: 17 extra passes, 90.0 min, 10.4 GB; its last reports lost to an edit of the script during the run
grt-7b-m2      a609d2d global route     -107.6     -7,089.9       -13.3  0         --    --           ``pass-7.rst``: revision B, a further 0.15 off M6 over map 2; 11 extra passes, 66.1 min, 10.2 GB; worst map 3's read
rr-7-m25       a609d2d route repair     stopped    stopped        --     --        --    --           ``pass-7.rst``: both revisions, hold margin 25 ps; setup -79.6 ps (A) and -68.8 ps (B) after the setup repair; 39,395 and 40,125 endpoints under the hold margin, stopped
rr-7           9155ea9 route repair     -81.9      -1,700.7       14.5   0         --    57,088       ``pass-7.rst``: hold margin 15 ps, 1,063 hold buffers; worst ``in_desc_valid`` into ``u_ingress.descriptors.ready``; 39.8 min, 7.0 GB
rr-7b          9155ea9 route repair     -75.1      -1,140.7       14.2   0         --    56,803       ``pass-7.rst``: revision B; no hold buffer (the worst hold endpoint not improved); worst the truncation counter; 33.4 min, 6.8 GB
route-7        9155ea9 detailed route   --         --             --     --        59    --           ``pass-7.rst``: from rr-7, 14 threads, passes 0 to 9, 104.2 min, 30.9 GB; 28 markers at x 190 to 200, y 110 to 130 um, 20 north-east of map 3, 2 at the notch corner
eco-7          9155ea9 ECO              -81.9      -3,871.1       -30.1  --        59    --           ``pass-7.rst``: Vt mode on route-7, 1,162 swaps by odb; extracted wires, -97.2 ps and TNS -35,596.9 before; hold at FF; 402 slew pins at SS
fin-7          9155ea9 GDS              -105.0     -4,709.4       -30.1  --        59    57,088       ``pass-7.rst``: finish on eco-7, extracted wires (flow figures); 23.2 min, 16.5 GB; 405 slew pins at SS; flow's drop 6.52% on VDD, 6.72% on VSS
own-7-slvt     961fc4f own check        --         --             --     --        --    --           ``pass-7.rst``: ``make slvt-share`` on fin-7's netlist: 13.8% SLVT, passes
so-7-decks     961fc4f sign-off         --         --             --     --        --    --           ``pass-7.rst``: ``--only decks`` on fin-7's GDS; lvs fails with 7 shorts where route-7 left violations; drc stopped with the session, no verdict
so-7-fn        961fc4f sign-off         --         --             --     --        --    --           ``pass-7.rst``: ``--only function`` on fin-7; design, bench 17 of 17 and coverage pass; gatesim and mutants stopped with the session, no verdict
so-7-main      961fc4f sign-off         --         --             --     --        --    --           ``pass-7.rst``: logic, layout, timing and project subsets on fin-7; lock, size, structure, placement, equiv and crossings pass; the rest stopped with the session, no verdict
bench-34       624920f function         --         --             --     --        --    --           ``pass-7.rst``: bench built as the sign-off does, selector of 6f156e3 against 624920f: run ``release`` stops on ``sch_pointer_kept`` in ``release_empty`` before, passes after; ``--only bench`` 17 of 17 on 624920f
rate-37        bcdbf06 function         --         --             --     --        --    --           ``stream-rate.rst``: case ``stream_rate`` in run ``ulsch_lead``, 28 beats in 28 cycles on each stream; the compactor fault at line 432 gives 41 and fails, and two further faults fail only there
fn-37          bcdbf06 function         --         --             --     --        --    --           ``stream-rate.rst``: lock, design, bench 17 of 17, coverage and mutants pass
fn-40          c6b920c function         --         --             --     --        --    --           ``pass-8.rst``: lock, design, bench 17 of 17, coverage and mutants pass on pass-8's RTL; 3 survivors, none catchable by the bench
synth-8        c6b920c synthesis        not timed  not timed      --     --        --    49,653       ``pass-8.rst``: 225,255 cells, 17.0 min, 1.7 GB
syn-8          c6b920c sign-off         --         --             --     --        --    --           ``pass-8.rst``: size passes, gatesim 12 runs pass on the synthesized netlist; the final-netlist items have no database
early-8        3904a82 early sign-off   --         --             --     --        --    --           ``pass-8.rst``: on place-8's stitched database: lock, placement, exceptions, constrained and sdc pass; floorplan check passes
place-8        c6b920c placement        -95.9      -979.5         --     --        --    54,578       ``pass-8.rst``: worst the report's reset tap into its counters; 67.3 min
place-8b       c6b920c placement        -17.5      -117.1         --     --        --    54,454       ``pass-8.rst``: revision B; worst the same reset tap; 51.9 min
cts-8          c6b920c clock tree       -79.7      -4,192.7       11.4   --        --    56,737       ``pass-8.rst``: tree 65.7 min, repair 39.1 min; 8,484 hold buffers; worst ``in_desc_valid`` into ``u_ingress.descriptors.shifted_valid``
cts-8b         c6b920c clock tree       -28.7      -438.7         14.6   --        --    56,332       ``pass-8.rst``: revision B; tree 54.1 min, repair 36.1 min; 7,306 hold buffers; worst the report's reset tap into ``truncs[23]``
grt-8          c6b920c global route     -64.9      -1,540.2       -25.4  0         --    56,737       ``pass-8.rst``: 11 extra passes, 86.1 min, 10.0 GB; worst the input ``rpt_ready`` into the report queue's entry gate
grt-8b         c6b920c global route     -25.1      -539.2         -17.3  0         --    56,332       ``pass-8.rst``: revision B; 12 extra passes, 94.8 min, 9.6 GB; worst ``u_p2_compactor.half_lanes[2]`` into ``dense_data[0]``
rr-8b          c6b920c route repair     -0.2       -0.2           14.3   0         --    56,500       ``pass-8.rst``: revision B; 578 hold buffers; one endpoint under zero, slot-buffer bank 0's ``addr_in[2]``; 38.7 min, 6.7 GB
fn-8r          095b688 function         --         --             --     --        --    --           ``pass-8.rst``: branch ``pass-8r``, the report's counters on their own reset tap: lock, design, bench 17 of 17, coverage and mutants pass
place-8r       095b688 placement        4.9        0.0            --     --        --    54,505       ``pass-8.rst``: branch ``pass-8r``, revision A; setup met with ideal clocks; 64.5 min
fn-9           ab67c84 function         --         --             --     --        --    --           ``pass-9.rst``: the report's counters on their own reset tap: lock, design, bench 17 of 17, coverage and mutants pass
synth-9        ab67c84 synthesis        not timed  not timed      --     --        --    --           ``pass-9.rst``: 224,748 cells, 9.5 min
eco-gcd        ab67c84 probe            --         --             --     --        --    --           ``pass-9.rst``: the hold ECO on the flow's example design gcd; its route beside kept wires stopped with a segmentation fault, the route of every net from its guides ended clean
syn-9          ab67c84 synthesis        --         --             --     --        --    --           ``pass-9.rst``: size passes, gatesim passes its 12 runs on the synthesized netlist; its final-netlist item fails, no final database
early-9        ab67c84 early sign-off   --         --             --     --        --    --           ``pass-9.rst``: lock, placement, exceptions, constrained and sdc pass on revision A's stitched database; the floorplan check passes
place-9        ab67c84 placement        4.9        0.0            --     --        --    54,505       ``pass-9.rst``: revision A, as place-8r; 38.4 min
place-9b       ab67c84 placement        -6.3       -20.1          --     --        --    54,419       ``pass-9.rst``: revision B; ingress ``class_fifo``; 33.6 min
cts-9          ab67c84 clock tree       -45.3      -2,264.1       14.5   --        --    56,584       ``pass-9.rst``: revision A; a clock-gate enable in the UL-SCH compactor; tree 45.7 min, repair 25.2 min
cts-9b         ab67c84 clock tree       -40.3      -273.5         14.8   --        --    56,374       ``pass-9.rst``: revision B; part-2 ``dense_count`` into slot-buffer bank 0's address; tree 46.9 min, repair 21.1 min
grt-9          ab67c84 global route     -46.0      -1,346.9       -16.4  0         --    56,584       ``pass-9.rst``: revision A; 12 extra passes, 49.8 min, 9.9 GB; worst ingress ``dense_stored[86]``
grt-9b         ab67c84 global route     -38.5      -828.6         -8.2   0         --    56,374       ``pass-9.rst``: revision B; 12 extra passes, 53.0 min, 9.6 GB; worst part-2 ``remaining[7]``
rr-9           ab67c84 route repair     -18.0      -182.6         14.9   0         --    56,711       ``pass-9.rst``: revision A; 446 hold buffers, 15 endpoints under zero, part-2 ``dense_count[0]`` into slot-buffer bank 0's address; 20.0 min
rr-9b          ab67c84 route repair     -12.4      -24.2          9.1    0         --    56,512       ``pass-9.rst``: revision B; 567 hold buffers, 5 endpoints under zero, the same path; 18.4 min
route-9b       ab67c84 detailed route   --         --             --     --        2     56,512       ``pass-9.rst``: revision B from rr-9b, 14 threads; 2 markers on M6 over map 3 from pass 37 to 53, stopped in pass 53 after 2 h 15 min, no database written
============== ======= ================ ========== ============== ====== ========= ===== ============ ===========================================

The survivor of mut-d273a11 is the one argued equivalent in ``tb/README.rst`` (``convert < 4'd6`` in the descriptor queue).
Hold is at FF after the clock tree's repair; for cts-a4 and cts-a6 it is the worst of ``clk`` and ``scan_clk``, and for grt-a4-2 the worst at FF with global-route parasitics before any repair.
The DRC column is the detailed router's own count of violations; route-a4 is the first run to reach detailed routing and GDS, and its timing is from the finish stage on extracted parasitics (its hold is the worst of both corners and all clocks, ``scan_clk`` at SS; ``clk`` is -175.5 ps at SS and -164.2 ps at FF).
The commit of a run on place-a-1 is that of its flow; its RTL is that of place-a-1 (a464193).

``.ci/run`` ran end to end in a fresh clone of commit 487c171 with an empty ``HOME`` (about 40 minutes beside other runs) and printed ``ci: 3 passed, 0 failed``: model self-check and sweep, lock, design, bench, coverage and mutants, and the flow through stitching with the floorplan check and the early sign-off check.
Its lock check reported not applicable there, because the clone does not sit beside the specification's lock files.
It ran again in a fresh clone of commit 74ea5b0 with an empty ``HOME`` on 25 December (33 min 29 s beside the flow of branch ``pass-2``) and printed ``ci: 3 passed, 0 failed``, with the lock again not applicable; its mutant draw left only the survivor argued in ``tb/README.rst`` (``convert < 4'd6``).
It ran again in a fresh clone of commit cd5c731 with an empty ``HOME`` on 26 December (32 min 51 s, beside the flow of pass-3 and other runs) and printed ``ci: 3 passed, 0 failed``: bench 16 of 16, coverage, mutants 2 of 2 items, the floorplan check and the early sign-off's placement, exceptions, constrained and sdc; the lock again not applicable.
It ran again in a fresh clone of commit 8369c6a (the RTL with the descriptor staging) with an empty ``HOME`` on 26 December (30 min 0 s, beside pass-3's global routes) and printed ``ci: 3 passed, 0 failed``: bench 16 of 16, coverage, mutants 2 of 2 items, the floorplan check and the early sign-off's placement, exceptions, constrained and sdc; the lock again not applicable.
With its parts side by side and the grid's connectivity check beside global placement, it ran twice in fresh clones of commit 47ca833 with an empty ``HOME`` on 26 December (29 min 36 s and 29 min 19 s, beside other flows at a load average of 11 to 17, ``ci-time.rst``) and printed ``ci: 4 passed, 0 failed``: the model check, bench 16 of 16, coverage, mutants 2 of 2 items, the grid check, the floorplan check and the early sign-off's placement, exceptions, constrained and sdc; the lock again not applicable.
It ran again in a fresh clone of commit 87ff75e with an empty ``HOME`` on 26 December (28 min 6 s, beside two global routes and a clock-tree trial) and printed ``ci: 4 passed, 0 failed``, the lock again not applicable.
It ran again in a fresh clone of commit 177c998 (the reworked clock tree merged) with an empty ``HOME`` on 26 December (34 min 28 s, beside a detailed route at 11 threads) and printed ``ci: 4 passed, 0 failed``, the lock again not applicable.
It ran again in a fresh clone of commit a79589b (review fixes of the tree of branch ``clk8`` merged, the violation map added) with an empty ``HOME`` on 27 December (34 min 55 s, beside the ECO pass-through of route-p4-td3 and a global-route trial) and printed ``ci: 4 passed, 0 failed``, the lock again not applicable.
In a fresh clone of commit d987bcf (pass-5's global placement with the global router as its estimate, the clock-tree stage split in two) with an empty ``HOME`` it took 38 min 16 s, beside pass-5's clock-tree sessions of both revisions, and again printed ``ci: 4 passed, 0 failed``; synthesis took 13.0 min and global placement 14.1 min of it.
In a fresh clone of commit 9ec4386 (pass-6's RTL mends, new bench run and SRAM derate) with an empty ``HOME`` on 28 December it took 22 min 39 s, beside both revisions' clock-tree stages, and printed ``ci: 4 passed, 0 failed``: bench 17 of 17, coverage, mutants, the floorplan check and the early sign-off, the lock not applicable.
In a fresh clone of commit c578e92 (the stream-rate check) with an empty ``HOME`` on 30 December it took 48 min 29 s, on an otherwise idle machine with no flow results, and printed ``ci: 4 passed, 0 failed``: bench 17 of 17 with case ``stream_rate``, coverage, mutants, the floorplan check and the early sign-off, the lock not applicable.
In a fresh clone of commit 3904a82 (pass-8's RTL) with an empty ``HOME`` on 31 December it took 45 min 16 s, beside both revisions' clock-tree stages, and printed ``ci: 4 passed, 0 failed``: bench 17 of 17, coverage, mutants (with the three survivors of fn-40), the floorplan check and the early sign-off, the lock not applicable.
