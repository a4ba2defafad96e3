Make signoff with hold and slew margins at the top's global route
=================================================================

The make signoff of 7a88216 (``runs/signoff-7a88216.rst``) left the top with three misses: hold at the column-0
tiles' scan inputs, hold from ``scan_en`` into the fabric FIFO's head-slot clock gates in ``shift``, and a slow
clock edge at one register. This run takes the flow changes of 2df94aa, ebae8f4 and 243ea58; the RTL, the
constraints and the tile's flow did not change.

Changes
-------

- Clock tree (2df94aa). The tree builder hung ``u_walk/box_half[85]`` straight on
  ``clknet_4_2__leaf_clock_top_registers_clock``, a branch net of the register tree that drives 17 leaf buffers;
  its pin saw 229 ps at SS at the tree stage of 7a88216 and 147.5 ps at TT in that run's sign-off. Each sink other
  than a tree buffer or a clock gate that sees more than the 80 ps slew limit on a net that also drives tree
  buffers now moves to the nearest sibling leaf. At this tree::

      clock_tree: u_walk/box_half\[85\]$_DFFE_PP_ moved from clknet_4_2__leaf_clock_top_registers_clock (187.1 ps at ss) to clknet_leaf_2_clock_top_registers_clock, 10.7 um from its driver
      clock_tree: 1 sinks over 80.0 ps moved from branch nets to leaf nets

- Hold stages at the global route (2df94aa). Sessions on the global route of 7a88216, routed again and estimated,
  set its figures beside sign-off's:

  ============================================================ ============ ========= =================================
  path, FF hold                                                global route sign-off  where the difference came from
  ============================================================ ============ ========= =================================
  ``scan_in[2]`` to ``g_column[0].u_tile_north/scan_in[2]``    +37.2 ps     -19.9 ps  repeaters 34 ps faster routed;
                                                                                      reference register's clock 16 ps
                                                                                      earlier against the tile's
  ``scan_en`` to the head-slot gate's SE (``shift``)           +31.8 ps     -20.8 ps  fab_clk reference 31 ps earlier,
                                                                                      repeaters 42 ps faster, gate's
                                                                                      clock 40 ps earlier
  ============================================================ ============ ========= =================================

  Each tile scan input, and each endpoint of ``scan_en`` in ``shift``, under 80 ps of hold at FF now gets BUFx2
  stages at its pin (up to twelve). Neither kind of path has a functional setup check, and ``shift`` gives them
  8 ns.
- Constraint reads (2df94aa). Reading one mode's SDC over the other's kept the other's case analysis, so the ECO
  and the final report had timed ``shift`` with ``scan_en`` still at 0. ``read_mode`` takes those cases off first.
- Setup repair at the global route (ebae8f4). The make signoff at 2df94aa stopped in the global route's
  ``repair_timing -setup`` on an assertion in odb's ECO journal (``commitEco`` from the legacy phase's
  ``journalEnd``) at 10 passes an endpoint and 20 iterations. As the repair's source reads, an endpoint's last
  allowed pass that improves the slack closes the journal, and the iteration limit's exit on the same pass closes it
  again. The passes now exceed the iterations (21 and 20).
- Slew at the global route (243ea58). The layout of ebae8f4 read 327.4 ps at SS against 320 ps (below); the
  global route's ``repair_design`` now works to a 35% slew margin in place of 20%.

Build
-----

At the start the build folder held the make signoff of 7a88216. The make signoff at 2df94aa built the top's tree
again and stopped in the global route; at ebae8f4 it ran from the global route to GDS, with the tile's sign-off
again SIGNOFF PASS force_tile (26 passed, figures equal to 0494b84's), and its top sign-off was stopped once the
final report showed the slew misses. At 243ea58 it ran from the top's global route on; the tile and the top up to
its clock tree were up to date by content.

Layout of ebae8f4
-----------------

The global route read +6.9 ps at SS after its setup repair (45 endpoints from -45.5 ps, 34 cells resized, one
buffer removed) and put 52 hold stages: 37 at the eight tile scan inputs of column 0 (80.6 to 90.0 ps at FF after
them), 6 at register scan hops, and 9 at the two head-slot gates' SE (85.0 and 86.4 ps). The detailed route ended
with 0 violations in 3,175 s on 12 threads. The final report::

    final: ss setup 25.8 ps, tns 0.0 ps, hold 23.2 ps
    final: ff setup 232.2 ps, tns 0.0 ps, hold 2.8 ps
    final, shift mode: ff setup 789.1 ps, tns 0.0 ps, hold 2.8 ps
    clock core_clk ss skew 69.3 ps over every sink, tiles included

    u_node_sram_high/place9398/A            320.00  327.36   -7.36 (VIOLATED)
    u_result_capture/u_south_skid/_2250_/A  320.00  327.32   -7.32 (VIOLATED)
    (five more loads of the same skid net, 320.4 to 326.9 ps)

The worst hold was the SRAM ``u_node_sram_low`` at ``wd_in[99]``, and no scan input or ``scan_en`` endpoint was
among the five worst. The slews (a session on the final database, with its parasitics)::

    net11710: wire11722/Y (BUFx4f_ASAP7_75t_SL), 38.6 fF of which 33.8 fF wire, to place9398 116 um away
    u_result_capture/u_south_skid/net11217: place11217/Y (BUFx10_ASAP7_75t_SL), 75 loads, 79.0 fF

Both drivers are SLVT, the fastest flavour, so the ECO's threshold swaps had nothing left; the ECO reported
``5 drivers faster for slews over 288.0 ps, ... 4 still over``. The top's sign-off of this layout was stopped
before its ``electrical`` check, so no sign-off verdict exists for it.

Global route of 243ea58
-----------------------

At the 35% margin the global route's ``repair_design`` found 93 slew violations and inserted 140 buffers on 89
nets (52 on 39 nets at 20% on the layout of ebae8f4). The setup repair then took 45 endpoints from -39.8 ps to
+1.9 ps at SS (23 cells resized, one buffer removed) without a stop, the hold repair inserted 553 buffers, and the
hold stages were the same 52 as on ebae8f4, with the same slacks after them::

    global route, after repair: ss setup 1.9 ps, tns 0.0 ps, hold 23.7 ps
    global route, after repair: ff setup 194.8 ps, tns 0.0 ps, hold 4.7 ps

Top
---

The detailed route ended with 0 violations in 3,081 s on 12 threads. The routed wires read +41.0 ps of setup at SS
and -11.3 ps of hold at FF. The ECO stage::

    clock_level: after 8 swaps in 25 trials, ss spread 69.5 ps, ff spread 69.9 ps
    eco: 100 launching flops to RVT for min misses in ff, 0 put back for max
    eco: 36 cells on 44 paths with min misses in ff to RVT, 0 put back for max
    eco: 7 clock cells faster at 5 hold misses of fab_clk in ff, 0 put back
    eco: 13 clock cells faster at 1 hold misses of core_clk in ff, 0 put back
    eco-shift: 2 cells on 3 paths with min misses in ff to RVT, 0 put back for max
    eco: 1 drivers faster for slews over 288.0 ps, 0 put back for min, 0 still over

The final report, with no pin over its slew limit::

    final: ss setup 31.2 ps, tns 0.0 ps, hold 18.5 ps
    final: ff setup 232.9 ps, tns 0.0 ps, hold 4.0 ps
    final, shift mode: ff setup 791.6 ps, tns 0.0 ps, hold 4.0 ps
    clock core_clk ss skew 69.6 ps over every sink, tiles included
    clock core_clk ff skew 69.9 ps over every sink, tiles included
    clock fab_clk ss skew 33.4 ps over every sink, tiles included

    u_node_sram_low/u_macro/wd_in[99] (fakeram_256x128)  576.29  580.25    3.96 (MET)

The worst hold is an SRAM write-data input, fed from the fabric FIFO's head slot, against the SRAM's hold check of
55 ps with its derate; the ECO's swaps found nothing left to slow on that path. The tile scan inputs and the
head-slot gates' test enables are no longer among the worst.

Sign-off
--------

The tile's sign-off in the run (``signoff run signoff/force_tile.toml -j 6 --record``) read SIGNOFF PASS
force_tile, 26 passed, with the recorded figures unchanged (setup +3.5 ps at SS, hold +8.0 ps at FF, 15.065 mW).

The top's sign-off in the run (``signoff run signoff/srf_engine.toml -j 8 --record``, 4,402 s)::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       13 of 13 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        4 of 4 items passed
    figures: ... cell_area_um2=8113.6 wire_length_um=4.8104e+05 power_mw=235.58 period_ns=0.943 setup_slack_ns=0.031226 hold_slack_ns=0.003963 ...
    SIGNOFF PASS srf_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +31.2 ps at SS (``u_walk/u_box/beyond_skip``), hold +4.0 ps at FF in both modes (``wd_in[99]`` of
``u_node_sram_low``) and +18.5 ps at SS. The worst data slew is 268.8 ps at SS against 320 ps; the slowest register
clock edge is 51.5 ps at TT against 60 ps (``u_walk/u_queue/g_entry[1].value[32]``); ``fab_clk``'s port registers
sit within 17.4 ps of their mean. Static drop 1.04% on VDD and 1.12% on VSS from the bump points, 235.6 mW at TT on
the workload (an estimate, with the tiles at their own run's power and the SRAMs at 4 mW), 54,204 placed cells;
``drc`` ran its deck on 461 of the 2,304 windows, with 378,429 markers in the 18 rules that stock blocks break too,
not judged; ``lvs`` found no open or short on 56,760 nets. ``runs/signoff.csv`` holds the figures that this run
recorded.

The make signoff at 243ea58 ran from 05:20 to 08:07 on this machine: the top's global route to GDS took 1 h 33 min
and its sign-off 1 h 13 min, with the project's checks and then ``make views`` and the model checks beside it.
``make release`` ran on a rebuild of this layout from an empty folder, whose top differs after the ECO stage
(``runs/release-2d3d10c.rst``).

Project checks
--------------

``make -k checks checks-bad`` ran within the run on the final databases of both levels. Every check passed, and
every bad input failed as it must::

    flat_timing: SS func setup worst 8.1 ps at g_column[5].u_tile_south/bus/src_out[30]$_DFF_N_/D PASS
    flat_timing: SS func hold worst 18.5 ps at u_walk/u_queue/g_entry[0].value[2]$_DFF_P_/SI PASS
    flat_timing: SS shift hold worst 18.5 ps at u_walk/u_queue/g_entry[0].value[2]$_DFF_P_/SI PASS
    flat_timing: FF func hold worst 4.0 ps at u_node_sram_low/u_macro/wd_in[99] PASS
    flat_timing: FF shift hold worst 4.0 ps at u_node_sram_low/u_macro/wd_in[99] PASS
    clock_skew: SS spread 64.8 ps over 97154 registers, ..., limit 100 ps PASS
    clock_skew: FF spread 71.7 ps over 97154 registers, ..., limit 100 ps PASS
    scan_shift force_tile: 7354 flops in 4 chains, PASS
    scan_shift srf_engine: 98298 flops in 12 chains, PASS
    slvt_share: PASS srf_engine, 54204 cells, LVT 22225, RVT 20150, SLVT 11829, SLVT share 21.8%, limit 32%
    tile_utilization: PASS force_tile, cells 7081.9 um2 in a core of 11773.2 um2, utilization 60.2%, band 59.0% to 61.0%
    channel_width: PASS srf_engine, 6 + 6 tiles, widest channel 9.968 um, limit 10 um

Views
-----

``make views``, then ``make check-model_ports`` and ``make check-model_ports-bad``, on this build, beside the top's
sign-off. The top's models were derated as they were written::

    corner: SS 550 check arcs derated, setup +9.8 to +40.0 ps, hold +12.6 to +56.2 ps
    corner: FF 550 check arcs derated, setup +6.5 to +27.7 ps, hold +7.9 to +35.4 ps

With the derates on both sides, every arc is within the 2 ps tolerance::

    model_ports: SS force_tile, 403 ports, 1208 arcs compared, worst difference -2.0 ps
    model_ports: FF force_tile, 403 ports, 1208 arcs compared, worst difference -1.0 ps
    model_ports: SS srf_engine, 288 ports, 710 arcs compared, worst difference -1.3 ps
    model_ports: FF srf_engine, 288 ports, 710 arcs compared, worst difference -0.8 ps

The bad inputs fail as they must: the top's slow model with the setup of ``fabric_valid`` shifted by 50 ps fails
on its two arcs, and the same model as ``write_timing_model`` wrote it, without the derates, fails on all 550 check
arcs (``fabric_valid`` setup -17.8 ps).

Seen and not judged
-------------------

At the tree stage two branch nets of the register tree still carry slow edges to tree-buffer inputs at the far end
of their wires: ``clknet_4_10__leaf_clock_top_registers_clock`` at 226.6 ps at SS, at the input of the driver that
the tree stage adds for ``u_node_sram_high``'s clock beside the nearest leaf, and
``clknet_4_2__leaf_clock_top_registers_clock`` at 150.4 ps. No register or SRAM clock pin is on them; sign-off's
clock-edge limit covers register clock pins, and these inputs are within the 320 ps limit of the electrical check.
Read on the routed top of this build with the flow's extracted parasitics (``runs/scripts/branch_slew_243ea58.tcl``,
run after the make signoff), the edges are lower: on ``clknet_4_10__leaf_clock_top_registers_clock`` 157.4 ps at SS
and 127.4 ps at FF at the inputs of the ``u_node_sram_high`` clock driver and of ``clkbuf_leaf_14``, the far end of
the net (11 loads, 22.5 fF of wire), and on ``clknet_4_2__leaf_clock_top_registers_clock`` 146.6 ps at SS at
``clkbuf_leaf_173`` (17 loads, 19.9 fF of wire). Each is the input of a BUFx12f, whose output edge is what the
registers and the SRAM see.
