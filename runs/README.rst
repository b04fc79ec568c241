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
============== ======= ================ ========== ============== ====== ========= ===== ============ ===========================================

No run has reached the clock tree, routing or GDS, so hold, overflow and DRC have no figure yet.
