Top at 956.448 x 239.220 um
===========================

This run built the top of 1b3518c to GDS in a working folder, on the tile of ae0448c (the tile's own run record
gives its sign-off), one stage after the other as ``make srf_engine-final`` runs them. The floorplan check
passes the new goals::

    PASS die area: 956.448 x 239.220 um, 228801 um2, at most 231000 um2
    PASS die aspect: width 3.998 of the height, 3.6 to 4.4

Stage times on this machine: tree 13 minutes, global route 30 minutes, detailed route 2 h 9 min on 12 threads
(0 violations), extraction, ECO and final report 8 minutes.

============================== =================== =================== ====================
figure                         global route        routed              after the ECO swaps
============================== =================== =================== ====================
setup at SS                    +13.1 ps            +69.5 ps            +69.4 ps
hold at SS                     +10.1 ps            +2.0 ps             +15.1 ps
hold at FF                     +0.1 ps             -12.4 ps            -4.2 ps
skew at SS, tree's measure     66.3 ps             60.5 ps             60.5 ps
skew at FF, tree's measure     77.1 ps             67.3 ps             67.3 ps
============================== =================== =================== ====================

Hold
----

The global route's hold repair (margin 10 ps) left +0.1 ps at FF. The ECO's swaps took 59 launching flops and 29
path cells to RVT and left four misses, all on paths whose data cells were already RVT::

    g_column[0].u_tile_north/scan_in[3] (force_tile)  585.17  580.98   -4.19 (VIOLATED)
    g_column[0].u_tile_north/scan_in[1] (force_tile)  585.71  584.28   -1.43 (VIOLATED)
    g_column[3].u_reset_tap/reset_out_n$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  519.78  518.59   -1.18 (VIOLATED)
    g_column[0].u_tile_south/scan_in[1] (force_tile)  585.06  584.33   -0.74 (VIOLATED)

The global route put one BUFx2 stage on each of these scan inputs and read 38 to 51 ps of hold at FF there. The
clock moved between the estimate and the routed wires: at SS the tiles' clock pins read 869.3 to 901.0 ps after
the global route's repair and 807.3 to 840.2 ps routed, the top's registers 870.4 to 917.0 ps and 781.8 to 842.3
ps. The column branches and the top branch therefore came out about 60 and 90 ps earlier than estimated, and the
top's registers 24 ps ahead of the tiles' mean, where the global route's balance had left them 4 ps apart. The
hold of a tile input from a port or from a top register rests on that difference.

Open
----

Hold at FF misses by 4.2 ps. The swaps cannot add more delay to these paths, and a buffer ECO with an incremental
route is not used on routed databases (it left shorts that the router did not report, on the tile). Two causes are
to be taken up at their source: the clock estimate of the long branches at the global route, which the top's
balance and the hold stages rely on, and the hold stages' 35 ps target at the tile scan inputs, which this
difference used up.

Flat timing and skew
--------------------

``make check-flat_timing check-clock_skew`` on this top and the tile of ae0448c (both netlists and SPEFs in one
``sta`` per corner and mode)::

    flat_timing: SS func setup worst -2.1 ps at g_column[2].u_tile_north/bus/src_out[30]$_DFF_N_/D FAIL
    flat_timing: FF func hold worst -1.5 ps at u_fabric_fifo/g_entry[7].value[63]$_DFF_P_/D FAIL
    flat_timing: FF func 20 hold hops, worst 7.3 ps from top to g_column[0].u_tile_north
    clock_skew: SS spread 118.0 ps over 97154 registers, 781.8 ps at u_walk/sum_payload[81]$_DFF_P_/CLK to 899.8 ps at g_column[3].u_tile_north/bus/src_out[7]$_DFF_N_/CLK, limit 100 ps FAIL
    clock_skew: SS top 8906 registers from 781.8 to 840.4 ps
    clock_skew: SS g_column[2].u_tile_north 7354 registers from 821.8 to 865.2 ps
    clock_skew: SS g_column[3].u_tile_north 7354 registers from 854.5 to 899.8 ps
    clock_skew: FF spread 79.1 ps over 97154 registers, limit 100 ps PASS

The setup miss is the tile's own (the tile of a64d819 mends it). The skew at SS has a cause that the top's
flow cannot see. The top counts a tile's registers at its clock pin plus the insertion that the tile's view
gives, 256.9 ps at SS, the middle of the view's least and greatest clock tree paths. Flat timing finds the tiles'
registers about 35 to 40 ps later than that: column 3's pins read 840.2 ps in the top's own report, and its
registers 854.5 to 899.8 ps flat. The view is written with no transition on the tile's clock pin, where the top's
column driver gives a real one. The top's balance therefore holds its own registers about 40 ps ahead of the
tiles, and the columns' routed spread (821.8 to 854.5 ps at the first register) comes on top. The view's
insertion must include the transition that the top gives, or the top must balance against flat arrivals.
