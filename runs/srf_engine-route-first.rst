srf_engine: first routing
=========================

``make srf_engine-route`` took the clock-tree database of the first clock tree record (the RTL before the walk
and reset changes, the tile's clock-tree views) through global and detailed routing on 4 threads. Signals use M2 to M7 with the platform's
layer adjustment of 0.25. Over the tiles, whose abstract obstructs M1 to M5, only M6 and M7 are left.

Global route
------------

``flow/srf_engine/global_route.tcl`` runs pin access, the global router, hold repair with the routed wires at
both corners (scan inputs included), incremental rerouting of what moved, and the antenna check. Pin access took
11 min 43 s of the stage's 15 minutes. From ``logs/5_1_global_route.log``::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1994091        209546           10.51%             0 /  0 /  0
    M4             1911850        166968            8.73%             0 /  0 /  0
    M7             3767070          6279            0.17%             0 /  0 /  0
    Total         14546028        799270            5.49%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 555150 um
    [INFO ANT-0002] Found 0 net violations.

======================= ================ ================ ================
figure                  tree, placement  global route     after hold
                        parasitics                        repair
======================= ================ ================ ================
setup WNS at SS         -233.5 ps        -392.0 ps        -392.0 ps
setup TNS at SS         -24.1 ns         -50.0 ns         -50.0 ns
setup WNS at FF         -106.5 ps        -255.3 ps        -255.3 ps
hold WNS at SS          +13.8 ps         +8.7 ps          +9.1 ps
hold WNS at FF          +9.8 ps          -0.6 ps          +2.0 ps
hold buffers            7,469                             +357
======================= ================ ================ ================

The kit has no antenna rules, so the antenna check can only find nothing.

Column reset
------------

The setup loss at global route is on the column reset. At SS the path from ``g_column[4].u_reset_stage`` to
the north tile's ``rst_n`` reads -285.0 ps, and 159 ps of it is the last wire, with a slew of 480 ps::

       1   24.0   24.2   78.1 1648.0 ^ wire12334/Y (BUFx16f_ASAP7_75t_SL)
       2   41.3   29.4   93.2 1741.2 ^ wire12333/Y (BUFx16f_ASAP7_75t_SL)
                 480.5  159.1 1900.3 ^ g_column[4].u_tile_north/rst_n (force_tile)

The register and its tiles stand at x = 863 to 866 um, but the net runs west through ``wire12334`` at 772.8 um
and ``wire12333`` at 656.9 um and back. The timing-driven global placer had buffered the register's output
with ``place11627`` at 541.5 um, outside the register's module. ``global_place.tcl`` moved the register and its
module into the channel and left that buffer behind, and ``repair_design`` then replaced it with two long-wire
buffers along the detour. The script now moves every buffer between a column's reset register and its tiles with the
register. The fix takes effect at the next placement and is not in these figures.

Detailed route
--------------

``flow/srf_engine/detail_route.tcl`` repeats pin access (13 min 10 s) and routes up to 64 iterations, and fails
the stage if any marker is left. The first start stopped at once, because this OpenROAD takes the layer range
from ``set_routing_layers`` alone::

    [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The second ran the first iteration in 1 h 32 min on 4 threads with a peak of 27 GB::

    [INFO DRT-0199]   Number of violations = 15336.
    [INFO DRT-0267] cpu time = 05:59:43, elapsed time = 01:32:02, memory = 25975.43 (MB), peak = 27331.27 (MB)

It was stopped in the second iteration. By then the RTL with the pipelined walk and the registered column reset
had landed and a second routing of it was running on the same machine, and two routers of this size do not fit
its 47 GB. The kind of the markers was not reported, because no intermediate marker report was asked for, so
the script now writes one every five iterations.

Not checked
-----------

Whether detailed routing converges, the final database, extraction and sign-off. ``final.tcl`` (filler,
database, DEF) and ``gds.sh`` were run on a copy of the global-route database, where the merge with the tile's
routed GDS ended without an error, but its extraction found no wires, as expected. The router needs the
machine's memory to itself.
