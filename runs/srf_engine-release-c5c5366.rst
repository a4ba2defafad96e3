Release build of c5c5366: both levels from an empty folder
==========================================================

A clean clone of 90c5051 with an empty ``build/`` ran ``make signoff``. Before the top's global route began, the
clone took commit c5c5366, which changes only that stage (hold stages on the scan hops with a wide window), so
every stage of both levels ran on the files of c5c5366. The sign-off command found one wire missing from the
top's GDS, dropped by the DEF wire-end rewrite; that was mended in 8829d4d, both GDS stages ran again in the same
folder (the only stages whose inputs changed), and sign-off ran again on both levels (below).

Stage times on this machine, from the stage log of the build:

::

    force_tile   synthesis to GDS, views and final report    about 50 min; sign-off 8.5 min
    srf_engine   synthesis to placement 8 min, tree and repair 10 min, global route 1,240 s,
                 detailed route 4,271 s (12 threads), extraction, ECO, final and GDS 5 min;
                 sign-off 77 min (-j 8)

force_tile
----------

The tile's flow is unchanged since 360a681, and its results equal those of the earlier release builds::

    slow setup wns 3.0 ps, tns 0.0 ps, hold wns 26.1 ps, tns 0.0 ps
    fast setup wns 70.8 ps, tns 0.0 ps, hold wns 8.1 ps, tns 0.0 ps
    cell area 7091.4 um2, utilization 58.5%
    threshold flavours 50624 cells, LVT 54.6%, RVT 42.8%, SLVT 2.5%
    SIGNOFF PASS force_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

srf_engine: global route
------------------------

The stage gave the same skew and slack figures as the global route of 8873b44; the new stages moved no worst path::

    clock core_clk ss skew 44.4 ps over every sink, tiles included        (after the balance)
    clock core_clk ff skew 62.7 ps over every sink, tiles included
    global route: 13 register scan hops under 25 ps of hold at ff with over 70 ps of window
    global route: 2 hold stages at u_row_feed/north_bus[81]$_DFF_N_/SI, 35.4 ps at ff
    global route: 1 hold stages at u_row_feed/north_bus[64]$_DFF_N_/SI, 32.4 ps at ff
    global route, after repair: ss setup 0.8 ps, tns 0.0 ps, hold 16.2 ps
    global route, after repair: ff setup 187.4 ps, tns 0.0 ps, hold 9.8 ps

Eleven stages went on the eight west-tile scan inputs and fifteen on thirteen scan hops (nine row-feed hops and four
source FIFO hops): 26 BUFx2 RVT cells named ``scan_hold_*`` in the final DEF.

srf_engine: detailed route, ECO and final
-----------------------------------------

::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 11:19:46, elapsed time = 01:09:01, memory = 31067.31 (MB), peak = 36565.48 (MB)
    eco, routed: ff setup 199.1 ps, tns 0.0 ps, hold 0.4 ps
    eco: 31 launching flops to RVT for min misses in ff, 0 put back for max
    eco: 5 cells on 10 paths with min misses in ff to RVT, 0 put back for max
    final: ss setup 44.6 ps, tns 0.0 ps, hold 11.0 ps
    final: ff setup 199.1 ps, tns 0.0 ps, hold 6.8 ps
    clock core_clk ss skew 42.5 ps over every sink, tiles included
    clock core_clk ff skew 75.7 ps over every sink, tiles included

The worst hold at FF after the swaps is 6.8 ps, against 1.9 ps on the layout of 32c6109.

srf_engine: sign-off of the release build
-----------------------------------------

``signoff run signoff/srf_engine.toml -j 8`` (from ``make signoff``)::

    FAIL  lvs          6 of 7 items passed, 1615 s
            fail gds/wires: 1 wires, vias or pins of the database are missing from the GDS: on M2 at 187.531 137.277 um
    PASS  slack        36 of 36 items passed, 2994 s
    PASS  clocks       13 of 13 items passed, 3595 s
    PASS  routing      6 of 6 items passed, 4530 s
    FAIL  drc          2 of 3 items passed, 4670 s
            fail gds/wires: 1 wires, vias or pins of the database are missing from the GDS: on M2 at 187.531 137.277 um
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL srf_engine (not signed off): 28 passed; failed: drc, lvs; not applicable: frozen, antenna, rebuilt, faults

Its figures: setup +44.6 ps, hold +2.0 ps, 235.71 mW, 572,790 um of wire. The missing wire is the one-step path
``NEW M2 ( 187530 137277 ) ( 187533 * 0 )`` of ``word_data[40]``: the DEF wire-end rewrite dropped its last point
and left a path of one point, which KLayout does not draw. The rewrite touched five such paths in the top's DEF,
of which sign-off reported this one. Mended in 8829d4d, which rewrites no end in either level's DEF of this
build.

After the fix
-------------

In the same folder at 8829d4d, ``make force_tile-final`` and ``make srf_engine-final`` ran only the two GDS stages;
the top's DEF streamed to GDS differs from the earlier one in those five paths alone. Then
``signoff run signoff/force_tile.toml -j 4`` and ``signoff run signoff/srf_engine.toml -j 8`` side by side::

    SIGNOFF PASS force_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    PASS  lvs          7 of 7 items passed, 1610 s
    PASS  drc          3 of 3 items passed, 4786 s
            note: the deck ran on 484 of the die's 2420 windows; --seed draws others
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS srf_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's checks
--------------------

``make -k checks checks-bad`` within ``make signoff`` (about 70 minutes); every bad input failed as it must::

    flat_timing: FF func hold worst 2.0 ps at u_fabric_fifo/g_entry[2].value[94]$_DFF_P_/D PASS
    flat_timing: FF shift hold worst 6.9 ps at u_row_feed/south_bus[28]$_DFF_N_/SI PASS
    flat_timing: SS func setup worst 3.5 ps at g_column[5].u_tile_north/bus/src_out[4]$_DFF_N_/D PASS
    flat_timing: FF func 20 hold hops, worst 12.9 ps from top to g_column[0].u_tile_south
    flat_timing: PASS
    clock_skew: SS spread 80.9 ps over 97154 registers, limit 100 ps PASS
    clock_skew: FF spread 77.7 ps over 97154 registers, limit 100 ps PASS
    scan_shift srf_engine: 98298 flops in 12 chains, PASS
    slvt_share: PASS srf_engine, 53417 cells, LVT 22797, RVT 18353, SLVT 12267, SLVT share 23.0%, limit 32%
    tile_utilization: PASS force_tile, cells 7134.4 um2 in a core of 12118.2 um2, utilization 58.9%, limit 60%
    channel_width: PASS srf_engine, 6 + 6 tiles, widest channel 9.976 um, limit 10 um

The row-feed scan input that missed flat hold by 0.4 ps on the layout of 32c6109 now holds with margin; the
worst shift-mode hold, +6.9 ps, is another of the staged hops.
