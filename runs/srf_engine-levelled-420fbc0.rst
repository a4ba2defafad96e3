Top with the tiles' clock window and the routed levelling
==========================================================

This run built the top to GDS in a working folder at 956.448 x 239.220 um, on the tile of a64d819 (global route
of ae0448c, hold-swap stage of a64d819; its sign-off in ``runs/force_tile-signoff-outline-112.rst``), with that
tile's views written again by 4814378 at the edge that the top delivers to ``core_clk`` (35 ps at SS, 19 ps at FF)
and with their clock windows. Synthesis to detailed route ran at 4814378; the ECO stage ran at 420fbc0, and the
final report, picture and GDS after it. It is not the closing ``make signoff`` of the outline.

Stage times on this machine: tree 17 + 5 minutes, global route 37 minutes, detailed route 2 h 9 min on 12 threads
(7,714 s, 0 violations, peak 34.3 GB), extraction 2 minutes, ECO 9 minutes, final report 5 minutes.

============================== =================== =================== ====================
figure                         global route        routed              after the ECO
============================== =================== =================== ====================
setup at SS                    -1.2 ps             -16.7 ps            +26.9 ps
hold at SS                     +13.4 ps            +12.8 ps            +22.1 ps
hold at FF                     -0.7 ps             -11.8 ps            +7.7 ps
hold at FF, shift mode                                                 +7.7 ps
compute clock spread at SS     102.7 ps            70.0 ps             67.4 ps
compute clock spread at FF     83.1 ps             70.7 ps             66.9 ps
============================== =================== =================== ====================

The spreads are the top's own measure: every register and SRAM at its late arrival, each tile at its pin's
arrival plus the least and the greatest of its clock window. At the global route the tiles' mean sat at 883.6 ps
and the top's registers at 902.2 ps at SS, 18.6 ps later, which the 15 ps allowance for the detailed routes asks
for.

ECO
---

The levelling made 2 swaps (SS 70.0 to 67.4 ps). The launcher and path swaps took 33 launching flops and 12 path
cells to RVT for hold and one launcher to SLVT for setup. The capture-clock swaps made 10 ``fab_clk`` cells and 22
``core_clk`` cells faster, the latter on column 3's register chain, which had kept -2.8 ps of hold at FF into
``g_column[3].u_reset_tap``. One more path cell went to RVT for hold in shift mode. The final report::

    final: ss setup 26.9 ps, tns 0.0 ps, hold 22.1 ps
    final: ff setup 215.2 ps, tns 0.0 ps, hold 7.7 ps
    final, shift mode: ff setup 804.0 ps, tns 0.0 ps, hold 7.7 ps
    clock core_clk ss skew 67.4 ps over every sink, tiles included
    clock core_clk ff skew 66.9 ps over every sink, tiles included

Project checks
--------------

``make checks`` on this top and the tile of a64d819::

    scan_shift force_tile: 7354 flops in 4 chains, PASS
    scan_shift srf_engine: 98298 flops in 12 chains, PASS
    slvt_share: PASS srf_engine, 53187 cells, LVT 22269, RVT 18789, SLVT 12129, SLVT share 22.8%, limit 32%
    tile_utilization: PASS force_tile, cells 7081.9 um2 in a core of 11773.2 um2, utilization 60.2%, band 59.0% to 61.0%
    channel_width: PASS srf_engine, 6 + 6 tiles, widest channel 9.968 um, limit 10 um

Flat timing at SS in ``func`` (one ``sta`` with both netlists and SPEFs)::

    setup worst -13.5 g_column[0].u_tile_south/bus/source_item[115]$_DFFE_PP_/D
    hold worst 22.1 u_walk/decide_payload[19]$_DFF_P_/SI
    skew core_clk registers 97154 spread 69.4 earliest 776.1 g_column[1].u_tile_south/pipeline/kernel/values[265]$_DFFE_PP_/CLK latest 845.5 u_result_capture/u_south_skid/write_pointer[0]$_SDFFE_PN0P_/CLK

The skew at SS falls from 118.0 ps (layout of 1b3518c) to 69.4 ps: the top's registers now sit among the tiles'
(778.0 to 845.5 ps against 776.1 to 837.4 ps for the tiles' registers).

Setup into the west tiles
-------------------------

Flat timing misses setup at SS by 13.5 ps on the hop from the top's ``u_row_feed`` into ``g_column[0]``, where
the top's own timing reads +38.2 ps on the same path (``u_row_feed/south_bus[115]`` through an RVT ``INVx1`` of
156 ps into ``src_in[115]``). The tile's model carries its setup arc at the pin without derates, while flat timing
derates the tile's data path late and its clock early; the 51.7 ps between the two is that and the pin's load. The
top of 1b3518c had its registers about 40 ps earlier, which hid the gap. The ECO stage gets a 55 ps margin for
setup into tile inputs (SLVT swaps on those paths where hold at FF keeps its margin): on a copy of this routed
database it swapped 3 cells on the 6 paths under the margin and left none under it. Its flat figure is in the
README where it was read.

Flat timing of that copy (ECO with the tile-input margin, final report setup +26.9 ps at SS, hold +7.7 ps at FF),
SS ``func`` only::

    setup worst 8.1 g_column[5].u_tile_south/bus/src_out[30]$_DFF_N_/D
    hold worst 22.1 u_walk/decide_payload[19]$_DFF_P_/SI

Flat hold on the build of 420fbc0 passes at both corners and modes (worst +3.7 ps at FF). The FF skew session
was not judged, since ``make checks`` stopped at the flat timing failure.

Sign-off of the top on the build of 420fbc0 (``signoff run signoff/srf_engine.toml -j 8``, not ``--record``)::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst u_expander/place10588/A 0.3245 ns (at most 0.32)
    FAIL  slack        36 of 37 items passed
            fail pending/*: nothing fails under the pending row srf_engine:slack: remove the row
    SIGNOFF FAIL srf_engine (not signed off): 26 passed; failed: slack, electrical, levels; open: record
