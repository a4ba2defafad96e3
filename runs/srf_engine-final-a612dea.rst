srf_engine: release build of a612dea
===================================

``make signoff`` in a clean clone with an empty ``build/``, started at commit c9c9629; the clone took the later
commits of the session before each top stage ran, so that the top's placement and tree stages are those of
96a9f4e and its global route and later stages those of a612dea. The tile was rebuilt from synthesis on the flow of
360a681 and passed its own sign-off in the same build (SIGNOFF PASS force_tile: 26 passed). Threads: 4 up to the
global route, 12 for detailed routing and the ECO. The top's changes against the build of aebf547 are in
``runs/srf_engine-tree-grouped.rst``: scan chains grouped by clock net, one late-gate branch for each unit, leaf
buffers at the centre of their sinks, and the clock balance on the global route's wires.

Stage times: synthesis 64 s, placement about 7 min, tree 489 s, its repair 145 s, global route 894 s, detailed
route 3,918 s, ECO 94 s, extraction 120 s, GDS 32 s.

Tree and global route
---------------------

Tree stage on the routed tile's views: skew 44.2 ps at SS and 59.2 ps at FF, tiles included; the repair after it
added 847 hold buffers (11,692 in the build of aebf547) and left setup +2.2 ps at SS, hold +14.4 ps at SS and
+9.9 ps at FF. Global route: no overflow; skew 61.6 ps at SS and 73.8 ps at FF before the balance and 78.8 and
55.1 ps after it, the column register chains then being the latest registers at SS (see the record above);
after the repair setup -3.0 ps at SS (TNS -6.6 ps), hold +16.2 ps at SS and +9.8 ps at FF.

Detailed route
--------------

Six passes, 1 h 05 min on 12 threads (3 h 15 min in the build of aebf547, with about 11,000 more hold buffers)::

    [INFO DRT-0199]   Number of violations = 19277.
    [INFO DRT-0199]   Number of violations = 2347.
    [INFO DRT-0199]   Number of violations = 1426.
    [INFO DRT-0199]   Number of violations = 53.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 09:26:54, elapsed time = 01:02:35, memory = 32101.36 (MB), peak = 36404.29 (MB)

ECO and final
-------------

::

    eco, routed: ss setup 39.6 ps, tns 0.0 ps, hold -3.7 ps
    eco, routed: ff setup 201.4 ps, tns 0.0 ps, hold -16.5 ps
    eco: 3 launching flops to RVT for min misses in ff, 0 put back for max
    eco: 9 cells on 8 paths with min misses in ff to RVT, 0 put back for max
    eco, after the swaps: ff setup 201.4 ps, tns 0.0 ps, hold -16.5 ps
    clock core_clk ss skew 71.5 ps over every sink, tiles included
    clock core_clk ff skew 67.3 ps over every sink, tiles included

The hold misses are the tiles' scan inputs at the west end, fed from the scan ports through three BUFx12f wire
buffers: ``g_column[0].u_tile_south/scan_in[1]`` from ``scan_in[5]`` at -16.5 ps, two more at -8.4 and -3.6 ps.
No flop launches them and their path cells were already RVT, so the swaps could not mend them. 53,410 cells
outside the tiles, SLVT 23.0%.

The project's checks
--------------------

``make -k -j 2 checks checks-bad`` on this layout: every bad input failed as it must. On the good inputs::

    clock_skew: SS spread 93.3 ps over 97154 registers, 901.7 ps at u_walk/decide_payload[132]$_DFF_P_/CLK to 995.0 ps at g_column[4].u_tile_south/accumulators/results_force[76]$_DFF_P_/CLK, limit 100 ps PASS
    clock_skew: FF spread 69.3 ps over 97154 registers, 624.5 ps at g_column[1].u_reset_tap/reset_out_n$_DFF_P_/CLK to 693.8 ps at u_row_feed/south_bus[43]$_DFF_N_/CLK, limit 100 ps PASS
    flat_timing: SS func setup worst 3.7 ps, hold worst 1.0 ps PASS
    flat_timing: FF func hold worst -9.6 ps at g_column[0].u_tile_south/bus/source_item[123]$_DFFE_PP_/SI FAIL
    flat_timing: FF shift hold worst -5.9 ps at the same pin
    scan_shift srf_engine: 98298 flops in 12 chains, PASS
    slvt_share: PASS srf_engine, 53410 cells, SLVT share 23.0%
    channel_width: PASS srf_engine, widest channel 9.976 um

The flat skew passes for the first time (102.1 ps at SS on the layout of aebf547). The flat hold miss is the same
scan path as the ECO's, seen through the tile's netlist.

Sign-off
--------

``signoff run signoff/srf_engine.toml -j 8`` on this layout, 67 minutes, at the pending list of a612dea::

    OPEN  slack        30 of 36 items passed, 2661 s
    FAIL  clocks       13 of 14 items passed, 3595 s
            fail pending/*: nothing fails under the pending row srf_engine:clocks: remove the row
    OPEN  drc          3 of 7 items passed, 4035 s
            fail rule/M2.S.6: 381 of 'Min. corner-to-corner spacing between two M2 : 20nm'
            fail rule/M3.S.6: 2621 of 'Min. corner-to-corner spacing between two M3 : 20nm'
            fail rule/V1.M2.EN.2: 36337 of 'enclosure of V1 by M2 on one side : 5nm'
            fail rule/V1.S.3: 8 of 'Min. corner-to-corner spacing between two V1 instances ...'
    OPEN  routing      5 of 20 items passed, 4645 s
            note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
    FAIL  levels       1 of 2 items passed, 0 s
            fail pending/*: nothing fails under the pending row srf_engine:levels: remove the row
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF FAIL srf_engine (not signed off): 23 passed; failed: clocks, levels; open: routing, drc, slack, record

The slack misses are the hold paths above at FF (-14.1, -6.0 and -1.3 ps from the scan ports into the west tiles)
and two from ``fabric_data[94]`` (-1.3 and -0.6 ps), which the flow had read at +3.4 ps. The routing check's note
named the cause of the drc and routing markers: the ECO stage extracted in the session that wrote its database.
The DEF of this layout holds 10 patch rectangles against 80,504 in the routed database; the ECO rerun on the same
routed database after 32c6109, with the extraction in a step of its own, keeps all 80,504.
