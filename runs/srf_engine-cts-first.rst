srf_engine: first clock tree
============================

``make srf_engine-cts`` built the compute clock tree on the placed top and repaired setup and hold at both
corners. The run used the tile's views from its clock-tree database (LEF, SS and FF Liberty, copied to
``build/srf_engine/tile_views/`` and passed as ``SRF_ENGINE_TILE_LEF``, ``SRF_ENGINE_TILE_LIB`` and
``SRF_ENGINE_TILE_LIB_FAST``), so the figures into and out of the tiles are estimates until the routed views
exist. Timing is from placement parasitics with the clock wires estimated on M5, 5% derates (10% on the SRAMs)
and the port budgets measured from the built tree.

Tree
----

``flow/srf_engine/clock_tree.tcl`` places the trunk and branches itself and leaves only the leaves to the tree
builder. The compute clock runs from the west edge along the middle channel's axis to the root at the centroid
of the seven taps, 596.5 um from the edge, through six BUFx12f buffers. Each of the six column taps and the top
region's tap is reached through five buffers over 437.8 um of wire, the length of the longest branch. Shorter
branches run away from their tap and back along the channel. The top region's tap sits at the centroid of its
sinks (191.9, 74.4 um).

The tree builder works on the top tap's net, the 88 nets behind clock gates and the fabric clock, 90 nets in
all, and added 1,377 buffers. The SRAM clock pins leave the net before the tree is built and are then joined to
the nearest leaf of the top tap's register tree, 7 to 47 um from its driver.

The taps are then balanced at SS against the tiles' registers, which lie one tile insertion behind the clock
pin. That insertion is read from the tile's Liberty as the midpoint of the rising min and max clock tree path
(245.4 ps at SS, 154.0 ps at FF)::

    clock_tree: registers at 812.3 ps, tiles at 835.7 ps at ss
    clock_tree: 1 delay buffers on each of clock_top_5, 17.8 ps a buffer, 5.6 ps left

A first build hung each column's reset register on its column tap, as the plan draws it. Those six registers
then sat at 572 to 591 ps, a whole tile insertion ahead of every other sink, and the skew over the domain read
306.9 ps at SS. The column registers now hang on a delay chain from the column tap, sized by the same
measurement::

    clock_tree: column registers at 629.8 ps, tiles at 835.7 ps at ss
    clock_tree: 8 delay buffers ahead of each column's registers, 1.5 ps left

Latency and skew
----------------

From ``logs/4_cts.log``, the tile counted at its clock pin plus its insertion:

====== ========== ======== ================== =========== =================================
corner group      sinks    latency (ps)       mean (ps)   skew over every sink (ps)
====== ========== ======== ================== =========== =================================
SS     registers  8,501    813.3 to 895.2     843.2       81.9
SS     SRAMs      6        841.5 to 889.9     861.5
SS     tiles      12       826.6 to 845.7     836.3
FF     registers  8,501    548.5 to 612.1     573.5       68.2
FF     SRAMs      6        569.1 to 616.7     587.7
FF     tiles      12       561.0 to 576.4     570.0
====== ========== ======== ================== =========== =================================

The fabric clock stays in the fabric column with 246.5 to 282.6 ps at SS and 153.4 to 180.0 ps at FF. The skew
figures count each tile at its mean insertion. The tile's own spread (222.0 to 268.8 ps at SS in its view) widens
the SS figure to about 92 ps. The latency is long, because the trunk and branch take eleven buffers and the top
tap's tree six levels more, and it costs the paths between the top and the tiles about 5% of each side's
unshared latency in derate.

Repair
------

``flow/srf_engine/clock_repair.tcl`` reads the constraints again with the tree built, repairs slew, runs a
setup repair held to the worst endpoint, four passes and twenty iterations, and repairs hold at both corners
with a margin of 10 ps and ``scan_en`` and ``test_mode`` free, so that the scan inputs are timed. An unbounded
setup repair of the first build ran eight minutes on one reset path without progress and was stopped.

=============================== =============== ================= ==============
figure                          placed, ideal   tree, before      tree, after
                                clocks          repair            repair
=============================== =============== ================= ==============
setup WNS at SS                 -400.5 ps       -496.4 ps         -233.5 ps
setup TNS at SS                 -77.6 ns        -109.5 ns         -24.1 ns
setup WNS at FF                                 -218.6 ps         -106.5 ps
hold WNS at SS                  +35.3 ps        -62.2 ps          +13.8 ps
hold WNS at FF                                  -54.8 ps          +9.8 ps
cells, taps aside               46,466                            56,095
cell area, taps aside           7,039 um2                         8,029 um2
=============================== =============== ================= ==============

Setup repair resized 349 instances to a faster threshold voltage and removed one buffer. SLVT cells are 22.7%
of the 56,095 cells, taps aside, after repair. Hold repair found 6,216 endpoints and inserted 7,469 hold
buffers, and the endpoints nearest the margin afterwards are scan inputs. The worst setup paths are those of
the placed record and are left to the RTL::

    g_column[5].u_reset_stage/reset_out_n$_DFF_N_/D (SDFLx4_ASAP7_75t_L) 1242.46 1475.92 -233.46 (VIOLATED)
    g_column[4].u_tile_north/rst_n (force_tile) 1568.50 1755.09 -186.59 (VIOLATED)
    u_walk/u_contexts/range_end[0][6]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L) 1716.36 1857.31 -140.95 (VIOLATED)

Clock gates
-----------

On the placed database of the pipelined RTL (the placement record after the walk and reset changes) and with the
tile's routed views (insertion 235.2 ps at SS), the same script left the top's registers at 757.7 to 877.5 ps at
SS. Of the 62 registers before 780 ps, the earliest were behind the gates of ``u_config_registers``, and the
latest were the gated ``u_decoder/group_box_half`` registers, so the tree builder's balance of gated against
free branches set the spread. The script now measures the registers behind each clock gate against those on no gate and puts a
delay buffer for every 20 ps of lead ahead of the gate's clock pin, for up to four rounds::

    clock_tree: round 1, 4 of 89 clock gates early by more than 10.0 ps
    clock_tree: round 4, 0 of 89 clock gates early by more than 10.0 ps

====== ======================= ======================= ==========================
corner registers before (ps)   registers after (ps)    skew over every sink (ps)
====== ======================= ======================= ==========================
SS     757.7 to 877.5          771.1 to 876.4          119.8 before, 105.3 after
FF     516.7 to 608.8          522.8 to 608.1          92.1 before, 85.3 after
====== ======================= ======================= ==========================

The late gated branches cannot be helped by delay, so the SS figure stays 5.3 ps over the specification's
100 ps. The repair stage, run on this tree alone, gave::

    tree: ss setup -28.7 ps, tns -155.6 ps, hold -131.9 ps
    tree, after repair: ss setup 9.7 ps, tns 0.0 ps, hold 17.0 ps
    tree, after repair: ff setup 230.6 ps, tns 0.0 ps, hold 9.8 ps

with 9,222 hold buffers, 58,068 cells and 8,340 um2 (taps aside) and 20.8% SLVT. The worst setup endpoint is
``g_column[5].u_reset_tap`` at +9.65 ps.

Not checked
-----------

The skew with the tile's routed views, and the skew with each tile register's own insertion in place of the
mean.
