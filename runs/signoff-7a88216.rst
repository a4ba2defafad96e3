Make signoff of the fabric-reset repair and the derated check arcs
==================================================================

Three changes reach the layout of both levels. The RTL takes the fabric-reset mends of d1664d6 (the result
FIFO's output data register clears ahead of a load, and a tree header cut in WAIT_IDLE zeroes the tree size). The
top's constraints give the SRAMs' setup and hold checks the 10% derate (55 ps for the view's 50 ps). The models
that the tile's flow writes for the top, and the hand-off models of both levels, carry the derates on their setup
and hold arcs, which ``write_timing_model`` leaves out.

The build folder was empty at the start. The tile and the top up to its clock tree were built by makes on the files
of d1664d6, and ``make signoff`` at 7a88216, whose only change is the top's global-route repair, ran from the top's
global route on, with every earlier stage up to date by content, and the tile's clock-tree views written again.

Derated check arcs
------------------

``write_timing_model`` writes the same arcs with and without ``set_timing_derate`` (a two-buffer block timed both
ways gave identical Liberty). The views step now moves each setup and hold arc by what the derates add to that
arc's figure in the same session. On the routed tile of this build::

    timing_model: WC 808 check arcs derated, setup +12.0 to +35.6 ps, hold +12.5 to +28.7 ps
    timing_model: BC 808 check arcs derated, setup +7.5 to +20.4 ps, hold +7.7 to +15.4 ps
    timing_model: TC 808 check arcs derated, setup +9.1 to +25.7 ps, hold +9.5 to +20.3 ps

Tile
----

The tile's RTL changed only in a comment, and its final report equals that of the make signoff of 0494b84::

    slow setup wns 3.7 ps, tns 0.0 ps, hold wns 26.9 ps, tns 0.0 ps
    fast setup wns 74.2 ps, tns 0.0 ps, hold wns 8.0 ps, tns 0.0 ps
    cell area 7081.2 um2, utilization 60.1%

The tile's sign-off in the run (``signoff run signoff/force_tile.toml -j 6 --record``)::

    figures: synth_cells=49569 ... cell_area_um2=7081.9 ... power_mw=15.065 period_ns=0.943 setup_slack_ns=0.003504 hold_slack_ns=0.008047
    SIGNOFF PASS force_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Static drop 0.12% on VDD and 0.11% on VSS; ``drc`` ran its deck on 36 of the 132 windows. The recorded figures
equal those of 0494b84, so ``runs/signoff.csv`` did not change for the tile.

Top global route
----------------

With the derated tile models and SRAM checks, the top's first global route (at d1664d6) read -68.1 ps at SS after
the clock balance, on the config registers' clock-gate enables. The path runs from the fabric FIFO's head-slot
select through the read multiplexer and a buffered long wire that also feeds the SRAMs' write data (that global
route read again in a session of its own)::

    u_fabric_fifo/g_head_slots.head_slot$_SDFFE_PP0P_/QN (SDFHx3_ASAP7_75t_SL)   82.8
    u_fabric_fifo/place11249/Y (BUFx5_ASAP7_75t_SL), fanout 43                   55.3
    u_fabric_fifo/place11248/Y (BUFx5_ASAP7_75t_SL), fanout 56                   73.4
    wire11722/Y (BUFx4f_ASAP7_75t_SL), 62.8 fF                                   30.9
    place9401/Y (BUFx12f_ASAP7_75t_SL)                                          213.1
    u_config_registers/g_register[16].u_gate/gate/ENA                           slack -76.2

The stage's setup repair worked the worst endpoint alone (``-repair_tns 0``) and ended at -76.5 ps with 28
endpoints failing, so that detailed route was stopped at its third pass. A session on the same clock-tree database
that repaired every violating endpoint reached +12.8 ps, and 7a88216 makes that the stage's repair:

======================================== ================ ================
global route, SS setup and FF hold       d1664d6          7a88216
======================================== ================ ================
after the clock balance                  -68.1 / -22.7 ps -68.1 / -22.7 ps
after setup repair                       -76.5 ps         +12.8 ps
after the stage                          -76.5 / -2.9 ps  +12.8 / -2.9 ps
cells resized, buffers removed           164, 1           45, 2
======================================== ================ ================

Top
---

The top's detailed route ended with 0 violations in 3,375 s on 12 threads. The routed wires read +43.0 ps of setup
at SS and -21.0 ps of hold at SS and -20.7 ps at FF. The ECO stage::

    clock_level: after 10 swaps in 61 trials, ss spread 79.3 ps, ff spread 79.2 ps
    eco: 97 launching flops to RVT for min misses in ff, 0 put back for max
    eco: 34 cells on 46 paths with min misses in ff to RVT, 0 put back for max
    eco: 1 cells to SLVT on 1 paths into tile inputs under 40 ps at ss, 0 put back for min, 0 still under
    eco: 6 clock cells faster at 4 hold misses of fab_clk in ff, 0 put back
    eco: 10 clock cells faster at 4 hold misses of core_clk in ff, 32 put back
    eco-shift: 4 cells on 12 paths with min misses in ff to RVT, 0 put back for max
    eco: 2 drivers faster for slews over 288.0 ps, 0 put back for min, 3 still over
    eco: misses left after the swaps, see the figures above

The final report::

    final: ss setup 52.3 ps, tns 0.0 ps, hold -16.1 ps
    final: ff setup 221.0 ps, tns 0.0 ps, hold -19.6 ps
    clock core_clk ss skew 79.3 ps over every sink, tiles included
    clock core_clk ff skew 79.2 ps over every sink, tiles included

    g_column[0].u_tile_north/scan_in[2] (force_tile)  601.38  581.79  -19.59 (VIOLATED)
    g_column[0].u_tile_north/scan_in[3] (force_tile)  601.16  587.97  -13.18 (VIOLATED)
    g_column[0].u_tile_north/scan_in[0] (force_tile)  601.81  593.26   -8.56 (VIOLATED)
    g_column[0].u_tile_north/scan_in[1] (force_tile)  601.69  596.30   -5.39 (VIOLATED)
    g_column[0].u_tile_south/scan_in[2] (force_tile)  601.56  596.68   -4.87 (VIOLATED)

The hold misses sit at the column-0 tiles' scan inputs, at the end of long wires from the scan ports. The global
route gives each tile scan input under 35 ps at FF stages at its pin, and read ``scan_in[0]`` at +39.2 ps after its
stage; the routed wires read it at -8.6 ps. The routed top of 0494b84 read -11.8 ps of hold at FF before its ECO
and passed after it. Here the tile's hold arcs at FF are 7.7 to 15.4 ps larger with the derates, and the threshold
swaps of the ECO stage cannot slow a path that is one long wire.

Hold ECO tried on the routed database
-------------------------------------

A session on a copy of the ECO stage's database put BUFx2 stages at each tile input under 10 ps of hold at FF, one
at a time until the input reached it::

    hold eco: 6 tile inputs under 10.0 ps of hold at ff
    hold eco: 2 stages at g_column\[0\].u_tile_north/scan_in[0], 13.7 ps at ff
    hold eco: 3 stages at g_column\[0\].u_tile_north/scan_in[1], 14.0 ps at ff
    hold eco: 4 stages at g_column\[0\].u_tile_north/scan_in[2], 18.1 ps at ff
    hold eco: 4 stages at g_column\[0\].u_tile_north/scan_in[3], 17.6 ps at ff
    hold eco: 3 stages at g_column\[0\].u_tile_south/scan_in[2], 19.5 ps at ff
    hold eco: 1 stages at g_column\[0\].u_tile_south/scan_in[3], 15.8 ps at ff

The slacks are the session's own, judged with the parasitics that the cut nets kept. Its incremental global route
ran, but the detailed route that followed assigned tracks to 226,712 vertical wires, about the whole die, and had
not reached a tenth of its first pass after four minutes on four threads. It was stopped, so the stages were never
routed, and the script is not in the flow. The
``shift``-mode miss from ``scan_en`` into the fabric FIFO's head-slot clock gate is not a tile input and was not
among its targets.

Top sign-off
------------

The top's sign-off in the run (``signoff run signoff/srf_engine.toml -j 8 --record``, 5,223 s)::

    FAIL  slack        30 of 36 items passed, 2883 s
            fail hold/func/SS: -0.017378 ns (at least 0), scan_in[2] to g_column[0].u_tile_north/scan_in[2]; 3 of 23249 endpoints miss, by 0.02923 ns in all
            fail hold/func/FF: -0.019855 ns (at least 0), scan_in[2] to g_column[0].u_tile_north/scan_in[2]; 5 of 23249 endpoints miss, by 0.05291 ns in all
            fail hold/shift/FF: -0.020775 ns (at least 0), scan_en to u_fabric_fifo/g_head_slots.g_slot[0].u_gate/gate/SE; 7 of 23345 endpoints miss, by 0.09378 ns in all
    FAIL  clocks       11 of 13 items passed, 3859 s
            fail slew/func/TT: 147.52 ps (at most 60), u_walk/box_half[85]$_DFFE_PP_/CLK; 1 of 10050 pins over
    PASS  drc          3 of 3 items passed, 5223 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF FAIL srf_engine (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record

The register ``u_walk/box_half[85]`` hangs on ``clknet_4_2__leaf_clock_top_registers_clock``, the net of a BUFx24
that drives 17 leaf buffers of the top's register tree, and is the earliest compute sink in the ECO stage's
levelling (823.0 ps at SS). The step that connected it there was not traced. Every other check passed: setup
+52.3 ps at SS, worst data slew 312.6 ps at SS against 320 ps, 54,381 placed cells, 480,361 um of wire, 235.8 mW at
TT on the workload (an estimate, with the tiles at their own run's power and the SRAMs at 4 mW), static drop 1.04%
on VDD and 1.12% on VSS from the bump points, die 228,801 um2 and aspect 3.998 (both goals pass); ``drc`` ran its
deck on 461 of the 2,304 windows, with 378,676 markers in the 18 rules that stock blocks break too, not judged.

The run of ``make signoff`` took 3 h 18 min from 22:30, of which the top's global route to GDS took 1 h 44 min
and its sign-off 1 h 27 min. ``make release`` was not run on this layout.

Project checks
--------------

``make -k checks checks-bad`` ran within the run on the final databases of both levels. Flat timing failed on the
same hold paths as the top's sign-off, every other check passed, and every bad input failed as it must::

    flat_timing: SS func setup worst 9.6 ps at g_column[5].u_tile_south/bus/src_out[30]$_DFF_N_/D PASS
    flat_timing: SS func hold worst 5.3 ps at g_column[0].u_tile_north/bus/source_item[119]$_DFFE_PP_/SI PASS
    flat_timing: SS shift hold worst 1.7 ps at u_fabric_fifo/g_head_slots.g_slot[0].u_gate/gate/SE PASS
    flat_timing: FF func hold worst -11.2 ps at g_column[0].u_tile_north/bus/source_item[119]$_DFFE_PP_/SI FAIL
    flat_timing: FF shift hold worst -20.8 ps at u_fabric_fifo/g_head_slots.g_slot[0].u_gate/gate/SE FAIL
    clock_skew: SS spread 79.3 ps over 97154 registers, ..., limit 100 ps PASS
    clock_skew: FF spread 80.9 ps over 97154 registers, ..., limit 100 ps PASS
    scan_shift force_tile: 7354 flops in 4 chains, PASS
    scan_shift srf_engine: 98298 flops in 12 chains, PASS
    slvt_share: PASS srf_engine, 54381 cells, LVT 22070, RVT 20481, SLVT 11830, SLVT share 21.8%, limit 32%
    tile_utilization: PASS force_tile, cells 7081.9 um2 in a core of 11773.2 um2, utilization 60.2%, band 59.0% to 61.0%
    channel_width: PASS srf_engine, 6 + 6 tiles, widest channel 9.968 um, limit 10 um

Flat timing reads the chain head inside the tile at -11.2 ps at FF, and the top's final report reads the tile pin
against the tile's model at -19.6 ps. The difference was not traced.

Views
-----

``make views``, then ``make check-model_ports``, on this build. The top's models were derated as they were written::

    corner: SS 550 check arcs derated, setup +9.6 to +40.4 ps, hold +12.4 to +57.3 ps
    corner: FF 550 check arcs derated, setup +6.2 to +28.0 ps, hold +7.6 to +35.9 ps

With the derates on both sides, every arc is within the 2 ps tolerance::

    model_ports: SS force_tile, 403 ports, 1208 arcs compared, worst difference -2.0 ps
    model_ports: FF force_tile, 403 ports, 1208 arcs compared, worst difference -1.0 ps
    model_ports: SS srf_engine, 288 ports, 710 arcs compared, worst difference -1.3 ps
    model_ports: FF srf_engine, 288 ports, 710 arcs compared, worst difference -0.8 ps

``make check-model_ports-bad``: the top's slow model with the setup of ``fabric_valid`` shifted by 50 ps fails on
both of its arcs, and the same model as ``write_timing_model`` wrote it, without the derates, fails on every check
arc::

    model_ports: SS fabric_valid setup fab_clk rise rise: model 276.4 ps, netlist 294.6 ps, difference -18.2 ps FAIL
    model_ports: FAIL SS srf_engine, 550 failures
