Release build of 2d3d10c: both levels from an empty folder
==========================================================

A checkout with an empty ``build/`` ran ``make force_tile-final`` and then ``make srf_engine-final`` at bd4a2eb.
The flow, constraints and RTL are those of 243ea58; the commits after it change documents, benches and the
sign-off configuration. The two commands of ``make release`` then ran one at a time, the tile's while the top was
being built and the top's once it was built, and the commands of ``make power-corners`` ran beside them. The tile's
release run and its corner runs used the benches of a630f79 and the sign-off files of 2d3d10c before they were
committed (the committed files differ from them in one comment); the top's runs ran at 2d3d10c.

Stage times on this machine, from the stage logs of the build::

    force_tile   synthesis to GDS, views and final report 64.5 min (detailed route 1,860 s on 8 threads)
    srf_engine   synthesis to GDS 130.7 min: synthesis to placement 8 min, tree 12 min,
                 global route 2,029 s, detailed route 3,735 s (12 threads), ECO 426 s, final and GDS 4 min

force_tile
----------

The tile's final report equals that of the make signoff of 243ea58 (setup 3.7 ps at SS, hold 8.0 ps at FF, 50,407
cells, 2.2% SLVT). Its release run::

    signoff run signoff/force_tile.toml --release -j 6 --out build/signoff/force_tile.release
    figures: ... cell_area_um2=7081.9 wire_length_um=1.9298e+05 power_mw=15.065 period_ns=0.943 setup_slack_ns=0.003504 hold_slack_ns=0.008047 ...
    SIGNOFF PASS force_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

A first release run of the tile at ad9e053, with the earlier benches, read the same verdict and figures.

srf_engine: layout
------------------

Global route gave the figures of the make signoff of 243ea58 (after repair, setup 1.9 ps and hold 23.7 ps at SS,
setup 194.8 ps and hold 4.7 ps at FF), and the routed wires read the same +41.0 ps of setup at SS and -11.3 ps of
hold at FF. Detailed routing ended with 0 violations in 3,735 s against 3,081 s. The ECO stage's clock levelling
then made 10 swaps in 32 trials against 8 in 25, and its swaps took other cells, so the final layout is not that
of 243ea58::

    eco: 104 launching flops to RVT for min misses in ff, 0 put back for max       (100 at 243ea58)
    eco: 42 cells on 50 paths with min misses in ff to RVT, 0 put back for max      (36 on 44 paths)
    final: ss setup 38.8 ps, tns 0.0 ps, hold 19.9 ps                               (31.2 ps, 18.5 ps)
    final: ff setup 230.8 ps, tns 0.0 ps, hold 3.7 ps                               (232.9 ps, 4.0 ps)
    clock core_clk ss skew 66.4 ps over every sink, tiles included                  (69.6 ps)
    clock core_clk ff skew 69.9 ps over every sink, tiles included                  (69.9 ps)

Where the two builds part was not traced, because the build of 243ea58 is gone. The routed databases have the same
worst slacks, which is all that the record of 243ea58 keeps of them, and both detailed routes ran on 12 threads, so
either the router or the ECO stage depends on something that this build did not hold fixed.

srf_engine: release run
-----------------------

The second command of ``make release``, with the tile's release run above as the tile's own run (4,553 s)::

    signoff run signoff/srf_engine.toml --release -D tile_report=build/signoff/force_tile.release/report.json -j 8 --out build/signoff/srf_engine.release
    PASS  slack        36 of 36 items passed, 2396 s
    PASS  clocks       13 of 13 items passed, 3300 s
    PASS  ir           2 of 2 items passed, 3851 s
    PASS  drc          3 of 3 items passed, 4541 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... cell_area_um2=8113.6 wire_length_um=4.8105e+05 power_mw=235.58 period_ns=0.943 setup_slack_ns=0.038775 hold_slack_ns=0.003714 ...
    SIGNOFF PASS srf_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Setup +38.8 ps at SS (``u_row_feed/phase[0]`` to a row-feed clock gate's enable), hold +3.7 ps at FF in both modes,
again at ``wd_in[99]`` of ``u_node_sram_low`` from the fabric FIFO's head slot, and +19.9 ps at SS. The worst data
slew is 268.8 ps at SS against 320 ps and the slowest register clock edge 51.5 ps at TT against 60 ps, as at
243ea58. ``levels`` read the tile's release run (``build/signoff/force_tile.release/report.json says PASS``);
``record`` found the figures within its bounds of those that the make signoff of 243ea58 recorded. ``drc`` ran its
deck on 461 of the 2,304 windows, with 378,783 markers in the 18 rules that stock blocks break too, not judged.

Project checks
--------------

``make -k checks`` ran on the final databases of this build after the release runs, and every check passed. ``make
checks-bad`` ran after the views, and every bad input failed as it must::

    flat_timing: SS func setup worst 8.9 ps at g_column[2].u_tile_south/bus/src_out[30]$_DFF_N_/D PASS
    flat_timing: SS func hold worst 19.9 ps at u_walk/u_queue/g_entry[0].value[2]$_DFF_P_/SI PASS
    flat_timing: FF func hold worst 3.7 ps at u_node_sram_low/u_macro/wd_in[99] PASS
    flat_timing: FF shift hold worst 3.7 ps at u_node_sram_low/u_macro/wd_in[99] PASS
    clock_skew: SS spread 61.6 ps over 97154 registers, ..., limit 100 ps PASS
    clock_skew: FF spread 71.7 ps over 97154 registers, ..., limit 100 ps PASS
    scan_shift srf_engine: 98298 flops in 12 chains, PASS
    slvt_share: PASS srf_engine, 54204 cells, LVT 22213, RVT 20161, SLVT 11830, SLVT share 21.8%, limit 32%
    channel_width: PASS srf_engine, 6 + 6 tiles, widest channel 9.968 um, limit 10 um

``make views`` then wrote the hand-off views of this build in 3.7 min, and ``make check-model_ports`` held every
arc of the models within 2 ps of the netlists' timing (tile 2.0 / 1.0 ps, top 1.3 / 0.8 ps at SS / FF)::

    model_ports: PASS SS force_tile, every arc within 2 ps
    model_ports: PASS FF force_tile, every arc within 2 ps
    model_ports: PASS SS srf_engine, every arc within 2 ps
    model_ports: PASS FF srf_engine, every arc within 2 ps

Power and static drop at SS and FF
----------------------------------

The commands of ``make power-corners`` on this build: the tile with every check but ``record`` at each corner, and
the top's ``power`` and ``ir`` with each tile instance at the power of the tile's run at that corner (the top's log
reads "each force_tile counts with the 12.74 mW of its own run" at SS and 19.94 mW at FF). Every check of these
runs passed. The top's figures are estimates, with each SRAM at 4 mW.

========== ====== ============ ================= ============ ==================
level      corner power         drop on VDD       drop on VSS  run
========== ====== ============ ================= ============ ==================
force_tile SS     12.74 mW     0.120%            0.113%       corner run
force_tile TT     15.07 mW     0.121%            0.113%       release run
force_tile FF     19.94 mW     0.132%            0.124%       corner run
srf_engine SS     206.6 mW     1.09%             1.16%        corner run
srf_engine TT     235.6 mW     1.04%             1.12%        release run
srf_engine FF     298.3 mW     1.14%             1.22%        corner run
========== ====== ============ ================= ============ ==================

The limits are 0.5% at the tile and 2.5% at the top. The tile's workload is its ``tile_basic`` run and the top's its
``workload`` run. The tile's runs report that ``tile_basic`` applies a period of 0.944 ns, which the verification
chapter lists under Known gaps.
