srf_engine: the release build continued at 32c6109
==================================================

The release build of a612dea (``runs/srf_engine-final-a612dea.rst``) continued in a copy of its build folder, in a
clone at the later commits: the placement, tree and its repair kept their content stamps; the global route ran at
8873b44 (column register chains levelled at both corners, hold stages at the tiles' scan inputs), detailed routing
on 12 threads (3,967 s) and the ECO at b9161f8 and 32c6109 (8 ps hold margin, the routed wires extracted in a step
of their own). The detailed route's own log was overwritten by the extraction step's, whose output shared its stem
(mended in 7d819ce), so its pass-by-pass counts are not kept; sign-off's routing and drc checks below judge its
result. The inputs of the layout stages equal those of 7d819ce but for that file name.

Global route
------------

::

    clock core_clk ss skew 61.6 ps over every sink, tiles included        (before the balance)
    clock core_clk ff skew 73.8 ps over every sink, tiles included
    clock core_clk ss skew 44.4 ps over every sink, tiles included        (after it)
    clock core_clk ff skew 62.7 ps over every sink, tiles included
    global route: 2 hold stages at g_column\[0\].u_tile_south/scan_in[1], 38.6 ps at ff
    global route, after repair: ss setup 0.8 ps, tns 0.0 ps, hold 16.2 ps
    global route, after repair: ff setup 187.4 ps, tns 0.0 ps, hold 9.8 ps

Eleven BUFx2 RVT stages went on the eight west-tile scan inputs; the repair added 170 buffers for slew and wire
length and 393 hold buffers.

ECO and final
-------------

::

    eco, routed: ff setup 199.9 ps, tns 0.0 ps, hold -8.2 ps
    eco: 34 launching flops to RVT for min misses in ff, 0 put back for max
    eco: 5 cells on 15 paths with min misses in ff to RVT, 0 put back for max
    final: ss setup 42.9 ps, tns 0.0 ps, hold 14.3 ps
    final: ff setup 199.9 ps, tns 0.0 ps, hold 1.9 ps
    clock core_clk ss skew 43.7 ps over every sink, tiles included
    clock core_clk ff skew 76.1 ps over every sink, tiles included

The final DEF holds 80,818 patch rectangles (10 on the layout of a612dea).

The project's checks
--------------------

``make -k -j 2 checks checks-bad``; every bad input failed as it must::

    clock_skew: SS spread 79.3 ps over 97154 registers, ... limit 100 ps PASS
    clock_skew: FF spread 78.2 ps over 97154 registers, 624.4 ps at g_column[5].u_reset_tap/reset_out_n$_DFF_P_/CLK to 702.6 ps at u_row_feed/south_bus[43]$_DFF_N_/CLK, limit 100 ps PASS
    flat_timing: SS func setup worst 3.5 ps, hold worst 9.8 ps PASS
    flat_timing: FF func hold worst -0.4 ps at u_row_feed/north_bus[64]$_DFF_N_/SI FAIL
    flat_timing: FF shift hold worst -0.4 ps at u_row_feed/north_bus[64]$_DFF_N_/SI FAIL
    flat_timing: FF func 18 hold hops, worst 12.3 ps from top to g_column[0].u_tile_north
    scan_shift srf_engine: 98298 flops in 12 chains, PASS
    slvt_share: PASS srf_engine, 53402 cells, SLVT share 23.0%
    channel_width: PASS srf_engine, widest channel 9.976 um

The scan-input hold of a612dea (-9.6 ps flat) is gone; one row-feed scan input misses by 0.4 ps in flat timing,
which sign-off, timing the tiles by their views, does not see.

Sign-off
--------

``signoff run signoff/srf_engine.toml -j 8 --record`` on this layout, 70 minutes, with the pending list of
32c6109::

    PASS  25 checks, among them clocks, electrical, lvs, grid, ir, macros and levels
    FAIL  slack        36 of 37 items passed
            fail pending/*: nothing fails under the pending row srf_engine:slack: remove the row
    FAIL  routing      6 of 7 items passed
            fail pending/*: nothing fails under the pending row srf_engine:routing: remove the row
    FAIL  drc          3 of 4 items passed
            fail pending/*: nothing fails under the pending row srf_engine:drc: remove the row
            note: the deck ran on 484 of the die's 2420 windows; --seed draws others
    FAIL  record       0 of 1 items passed
            fail pending/*: nothing fails under the pending row srf_engine:record: remove the row
            note: 18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL srf_engine (not signed off): 25 passed; failed: routing, drc, slack, record

Every item of every check passed; each failure is a pending row under which nothing failed. The rows are removed
and the figures recorded (setup +42.9 ps, hold +1.8 ps, 235.7 mW, 572,789 um of wire). No run with the new pending
list has been made, so the top is not signed off yet.
