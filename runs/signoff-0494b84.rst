Closing make signoff of the 956 x 239 um outline
================================================

``make signoff`` ran from an empty build folder at 0494b84, which adds the slew rule to the ECO's threshold swaps
(each swap to a slower flavour keeps the pins that the cell drives within 288 ps, and the ECO's last pass takes
the drivers of any pin over it one flavour faster) and runs the project's checks beside the top's sign-off. It
started at 03:04 and built the tile, then the top beside the tile's sign-off, then the top's sign-off beside the
project's checks.

Tile
----

The tile's stages took 47 minutes (detailed route 1,570 s on 8 threads, 0 violations). The final report::

    slow setup wns 3.7 ps, tns 0.0 ps, hold wns 26.9 ps, tns 0.0 ps
    fast setup wns 74.2 ps, tns 0.0 ps, hold wns 8.0 ps, tns 0.0 ps
    core_clk insertion at slow: mean 245.3 ps, least 233.8 ps, greatest 279.9 ps, spread 46.0 ps, 7354 registers
    cell area 7081.2 um2, utilization 60.1%
    threshold flavours 50407 cells, LVT 54.9%, RVT 42.9%, SLVT 2.2%

The hold-swap stage took 11 launching flops to RVT and 2 to SLVT, 2 path cells to RVT for hold and 3 to SLVT for
setup (-4.4 ps at SS before the swaps). The views were written at the edge that the top delivers to ``core_clk``,
with the registers' late clock window beside them: 238.4 to 285.9 ps at SS and 145.8 to 165.9 ps at FF.

The tile's sign-off in the run read every check passing but ``record``, which failed only because its pending
row had nothing under it (``--record`` writes the figures and compares nothing)::

    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row force_tile:record: remove the row
    SIGNOFF FAIL force_tile (not signed off): 26 passed; failed: record

With the row removed (1649070, which changes only ``signoff/pending``), ``make force_tile-signoff`` on the same
database and the release run read::

    SIGNOFF PASS force_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    signoff run signoff/force_tile.toml --release -j 6 --out build/signoff/force_tile.release
    PASS  record       14 of 14 items passed, 0 s
    SIGNOFF PASS force_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Sign-off's figures: setup +3.5 ps at SS (``src_out[31]``, output), hold +8.0 ps at FF, 7,081.9 um2 of cells in a
core of 11,773 um2, 192,978 um of wire, 15.07 mW at TT on ``tile_basic``, static drop 0.12% on VDD and 0.11% on
VSS; ``drc`` ran its deck on 36 of the tile's 132 windows. The tile's views (``make views-force_tile``) pass the
model check: worst arc 2.0 ps from the netlist's timing at SS (the tolerance) and 1.0 ps at FF.

Top
---

The top's stages took 113 minutes: global route 1,112 s, detailed route 3,834 s on 12 threads (16,654 violations
after the first pass, 0 after the fifth, peak 33.4 GB), extraction 47 s, ECO 325 s, final report, GDS and picture
about 4 minutes. The global route ended at -1.2 ps of setup at SS and -0.7 ps of hold at FF; the routed wires read
-16.7 ps and -11.8 ps. The ECO stage::

    clock_level: after 2 swaps in 2 trials, ss spread 67.4 ps, ff spread 66.9 ps
    eco: 33 launching flops to RVT for min misses in ff, 0 put back for max
    eco: 1 launching flops to SLVT for max misses in ss, 0 put back for min
    eco: 12 cells on 31 paths with min misses in ff to RVT, 0 put back for max
    eco: 3 cells to SLVT on 6 paths into tile inputs under 55 ps at ss, 0 put back for min, 0 still under
    eco: 10 clock cells faster at 6 hold misses of fab_clk in ff, 0 put back
    eco: 22 clock cells faster at 1 hold misses of core_clk in ff, 0 put back
    eco-shift: 1 cells on 3 paths with min misses in ff to RVT, 0 put back for max
    eco: 8 drivers faster for slews over 288.0 ps, 0 put back for min, 2 still over

The two nets left over 288 ps are driven by two LVT BUFx24 wire buffers (``wire11910``, ``wire12029``); an
OpenROAD session run by hand on the final database and its SPEF read 291.6 and 297.6 ps at their loads, within the
320 ps limit, and sign-off's electrical check passes (below). The final report::

    final: ss setup 26.9 ps, tns 0.0 ps, hold 22.1 ps
    final: ff setup 229.8 ps, tns 0.0 ps, hold 7.7 ps
    final, shift mode: ss setup 674.7 ps, tns 0.0 ps, hold 22.1 ps
    final, shift mode: ff setup 804.0 ps, tns 0.0 ps, hold 7.7 ps
    clock core_clk ss skew 67.4 ps over every sink, tiles included
    clock core_clk ff skew 66.9 ps over every sink, tiles included
    Design area 163835 um^2 72% utilization.

Project checks
--------------

``make -k checks checks-bad`` ran within the run on the final databases of both levels; every check passed and
every bad input failed as it must::

    flat_timing: SS func setup worst 8.1 ps at g_column[5].u_tile_south/bus/src_out[30]$_DFF_N_/D PASS
    flat_timing: SS func 24 setup hops, worst 33.8 ps from top to g_column[0].u_tile_north
    flat_timing: FF func hold worst 3.7 ps at g_column[0].u_tile_north/bus/source_item[123]$_DFFE_PP_/SI PASS
    flat_timing: FF shift hold worst 3.7 ps at g_column[0].u_tile_north/bus/source_item[123]$_DFFE_PP_/SI PASS
    flat_timing: PASS
    clock_skew: SS spread 69.4 ps over 97154 registers, limit 100 ps PASS
    clock_skew: FF spread 68.6 ps over 97154 registers, limit 100 ps PASS
    scan_shift force_tile: 7354 flops in 4 chains, PASS
    scan_shift srf_engine: 98298 flops in 12 chains, PASS
    slvt_share: PASS force_tile, 50407 cells, SLVT share 2.2%, limit 32%
    slvt_share: PASS srf_engine, 53187 cells, SLVT share 22.8%, limit 32%
    tile_utilization: PASS force_tile, cells 7081.9 um2 in a core of 11773.2 um2, utilization 60.2%, band 59.0% to 61.0%
    channel_width: PASS srf_engine, 6 + 6 tiles, widest channel 9.968 um, limit 10 um

The flat setup into the west tiles, -13.5 ps on the top of 420fbc0, reads +33.8 ps on its worst hop, after the
ECO's 55 ps margin on setup into tile inputs. Against the release build of c5c5366, tile setup at SS in sign-off
went from +3.0 to +3.5 ps and the flat hold at FF from +2.0 to +3.7 ps.

Views
-----

``make views`` on this build, then ``make check-model_ports`` and ``make check-model_ports-bad``: every view of
both levels was written; the models match the netlists' timing within the 2 ps tolerance (tile 2.0 ps at SS and
1.0 ps at FF, top 1.4 ps at SS and 0.9 ps at FF), and the top's slow model with the setup of ``fabric_valid``
shifted by 50 ps fails the check on both of its arcs.

Top sign-off
------------

The top's sign-off in the run (``signoff run signoff/srf_engine.toml -j 8 --record``, 4,512 s) passed every check
but ``electrical``, which failed only because its pending row had nothing under it::

    FAIL  electrical   13 of 14 items passed, 2907 s
            fail pending/*: nothing fails under the pending row srf_engine:electrical: remove the row
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF FAIL srf_engine (not signed off): 28 passed; failed: electrical

With the row removed (de7ac20), the same command on the same database read::

    SIGNOFF PASS srf_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Sign-off's figures: setup +26.9 ps at SS (``u_source_fifo/read_pointer[0]`` to ``u_row_feed/north_launch[66]``),
hold +8.0 ps at FF (``u_fabric_fifo`` to the SRAM ``u_node_sram_low``), worst slew 286.9 ps at SS against 320 ps,
die 228,801 um2 and aspect 3.998 (both goals pass), 53,187 placed cells, 478,969 um of wire, 235.5 mW at TT on the
workload (222.7 mW of it the tiles and SRAMs as macros, an estimate), static drop 1.04% on VDD and 1.12% on VSS
from the bump points against the top's 2.5%; ``drc`` ran its deck on 461 of the die's 2,304 windows with 0
violations and 379,178 markers in the 18 rules that stock blocks break too, not judged.

The run of ``make signoff`` took 4 h 28 min from 03:04: the tile to its views in 54 minutes, its sign-off beside
the top's flow, the top to GDS in 1 h 50 min, then the checks, and the top's sign-off once they had ended (its make
took both job slots of make -j 2 in turn; the two now run as separate makes).

Release
-------

``make release`` at f7e9f8a, after the top's figures of the run were committed to ``runs/signoff.csv``, ran
``signoff --release`` on both levels' databases of the run::

    SIGNOFF PASS force_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS srf_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

This layout is release 1.0.
