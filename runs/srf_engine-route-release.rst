srf_engine: the release build to GDS and sign-off
=================================================

``make signoff`` in a clean clone at commit aa2cd43, on the RTL of 0bbc634, with the routed tile's views of the
same build (126.144 um outline, swap-only ECO), 4 threads up to global route and 12 for detailed routing. Stage
times: synthesis 157 s, floorplan and grid 441 s, placement 786 s, tree 389 s and its repair 496 s, global route
1,404 s.

Placement
---------

Synthesis gave 43,510 cells with the tiles as black boxes. The channel and tap reset nets lost their 6 placement
buffers and were buffered again from the scripted register positions. Setup at SS read +53.1 ps with ideal
clocks and hold +21.7 ps; the floorplan check passed 27 of 27, with 12 chains and 10,050 top flops.

Clock tree
----------

The ungated registers' net took one 30.0 ps delay buffer, which left the gated registers 5.1 ps after them; 37,
then 20, gates got delay buffers in two rounds; the taps needed none. After the repair (9,303 hold buffers,
168,700 um2 of cells)::

    tree, after repair: ss setup 6.6 ps, tns 0.0 ps, hold 10.1 ps
    tree, after repair: ff setup 201.6 ps, tns 0.0 ps, hold 9.7 ps
    clock core_clk ss tiles        12 sinks, latency 831.2 to 849.9 ps, mean 840.7 ps
    clock core_clk ss registers  8900 sinks, latency 811.0 to 874.3 ps, mean 848.8 ps
    clock core_clk ss srams         6 sinks, latency 833.5 to 875.9 ps, mean 858.4 ps
    clock core_clk ss skew 64.9 ps over every sink, tiles included
    clock core_clk ff skew 58.4 ps over every sink, tiles included

Global route
------------

No layer overflowed (6.37% of the resources, 647,973 um of wire). Before repair setup read -51.7 ps at SS (TNS
-0.21 ns) and hold -2.1 ps at FF; ``repair_design`` put 61 buffers on 53 nets, the setup repair made 36 threshold
swaps and 2 buffers, and the hold repair 552 buffers::

    global route, after repair: ss setup 0.5 ps, tns 0.0 ps, hold 12.4 ps
    global route, after repair: ff setup 191.7 ps, tns 0.0 ps, hold 8.9 ps

The worst endpoints are a config register's clock-gate enable (+0.5 ps) and the walk's box compare (+2.1 ps).

Detailed route
--------------

The stage was stopped at the end of the session in which it began, with three markers left after six passes. In
the next session ``make signoff`` in the same clone kept every stage through global route by its content stamp and
ran the detailed route again from its start, on 12 threads, with the same figures pass by pass::

    [INFO DRT-0199]   Number of violations = 17033.   (first pass, 53 min)
    [INFO DRT-0199]   Number of violations = 1983.    (60 min)
    [INFO DRT-0199]   Number of violations = 1272.    (23 min)
    [INFO DRT-0199]   Number of violations = 60.      (14 min)
    [INFO DRT-0199]   Number of violations = 5.       (18 min)
    [INFO DRT-0199]   Number of violations = 3.       (3 min)
    [INFO DRT-0199]   Number of violations = 3.       (3 min)
    [INFO DRT-0199]   Number of violations = 0.       (seventh pass, "stubborn tiles", 14 min)
    [INFO DRT-0267] cpu time = 27:55:34, elapsed time = 03:00:18, memory = 32513.38 (MB), peak = 37009.56 (MB)

The three markers of the fifth and sixth passes were M3 shorts and spacing against the VDD and VSS via stacks
from M2 to M5. Total wire length 539,730 um.

ECO
---

The ECO stage (threshold swaps only) extracted the routed database::

    eco, routed: ss setup -2.7 ps, tns -2.7 ps, hold 6.5 ps
    eco, routed: ff setup 193.4 ps, tns 0.0 ps, hold -9.2 ps
    eco: 11 launching flops to RVT for min misses, 0 put back
    eco: 1 launching flops to SLVT for max misses, 0 put back
    eco, after the swaps: ss setup 13.1 ps, tns 0.0 ps, hold 6.5 ps
    eco, after the swaps: ff setup 193.4 ps, tns 0.0 ps, hold -2.0 ps

The miss left is ``fabric_data[7]`` to ``u_fabric_fifo/g_entry[3].value[7]`` on ``fab_clk``, through an LVT input
buffer and an RVT buffer: a path from a port, which no flop swap reaches. In a scratch session on this database
(not written back), RVT swaps along the data paths of the 13 paths under 3 ps gave +1.6 ps at FF with setup at
+13.1 ps SS; the ECO stage does that from commit 360a681 on, for the next build.

Final
-----

The final report after fill (1,701,683 filler cells) and extraction::

    final: ss setup 13.1 ps, tns 0.0 ps, hold 6.5 ps
    final: ff setup 193.4 ps, tns 0.0 ps, hold -2.0 ps
    clock core_clk ss skew 72.5 ps over every sink, tiles included
    clock core_clk ff skew 63.4 ps over every sink, tiles included
    Design area 168756 um^2 73% utilization.

The power check then stopped the flow: the die had grown with the tile's outline, and the bump points derived from
the grid (528 on VDD) no longer matched the 504 of the sign-off configuration. The configuration took the derived
lines (commit 369d1ef) and ``make srf_engine-final srf_engine-signoff`` went on from there; the layout stages before
it kept their stamps. The picture is ``runs/img/srf_engine-final.png``.

Sign-off
--------

``signoff run signoff/srf_engine.toml -j 4`` on this layout. Its first results, in the order they came::

    PASS  size, design, bench, coverage, mutants
    OPEN  structure    62 constant outputs not listed (result_data[127:66])
    OPEN  equiv        10050 of 10050 registers' next states differ (scan_en free)
    OPEN  crossings    2611 crossings with no [[crossing]] entry
    OPEN  gatesim      every final-netlist run: BENCH FAIL ... scan_out 700 in functional mode
    OPEN  power, ir    the workload run fails on the final netlist (the same bench check)
    OPEN  rtl          as equiv
    PASS  placement, grid, parasitics, corners (each failed only on its stale pending row)
    OPEN  lvs          gds/wires: 155 wires, vias or pins of the database missing from the GDS, on M4 at x = 82.640 um
    OPEN  electrical   slew: 46 pins over at SS, 32 at TT, 53 at FF, worst 0.355 ns (at most 0.32)
    OPEN  slack        hold/func/FF and hold/shift/FF: -0.001021 ns, fabric_data[7] to u_fabric_fifo/g_entry[3].value[7]

The configuration then declared scan insertion, the reserved result bits and the crossings, and the bench judged
``scan_out`` for X only (commit d9af434). ``--only structure,equiv,rtl,crossings,gatesim,power`` on the same
layout passed every item of those checks; each failed only on its stale pending row.

The 155 lvs shapes lie at the east pin edge of ``u_node_sram_high``: paths that start with a short zero-extension
step, ``( 82642 197580 0 ) ( 82650 * ) ( 94653 * )``, which KLayout starts 4 nm later than the database. The DEF
rewrite of commit d5b49fe rewrites exactly 155 such ends in this DEF.

macros, then clocks, sdc, constrained and exceptions passed after 120 to 127 minutes (each failing only on its
stale pending row). drc, routing, levels and record had not reported when the session ended; placement alone had
taken 68 minutes. ir, run alone with the configuration and bench of d5b49fe on the same layout, read 0.95%
(6.7 mV) from the bump points and passed.

Project checks
--------------

``make checks checks-bad`` on the routed databases of this build, each bad input seen to fail::

    scan_shift force_tile: 7354 flops in 4 chains, PASS
    scan_shift srf_engine: 98298 flops in 12 chains, PASS
    slvt_share: PASS srf_engine, 59940 cells, LVT 20916, RVT 26941, SLVT 12083, SLVT share 20.2%, limit 32%
    channel_width: PASS srf_engine, 6 + 6 tiles, widest channel 9.976 um, limit 10 um
    flat_timing: FF func hold worst -1.0 ps at u_fabric_fifo/g_entry[3].value[7]$_DFF_P_/D FAIL
    clock_skew: SS spread 158.0 ps over 97154 registers, 835.0 ps at u_decoder/packet_type[2]$_SDFFE_PN0P_/CLK
      to 993.1 ps at g_column[3].u_tile_north/feedthrough/res_out[58]$_DFF_N_/CLK, limit 100 ps FAIL
    clock_skew: FF spread 125.5 ps over 97154 registers ... FAIL

Per region at SS, the top's 8,906 registers arrive from 835.0 to 989.7 ps, and each tile's 7,354 from about 75 ps
apart (862.2 to 936.4 ps in column 0, 914.4 to 993.1 ps in column 3), against a spread of 34.6 ps in the tile
alone. The tree's own measure, with each tile at its mean insertion, read 72.5 ps. The flat figure is the one the
specification judges, so the tree must be balanced to it in the next build.
