srf_engine: clock tree and global route of the pipelined RTL
===========================================================

``make srf_engine-final`` took the RTL of commit af69019 from synthesis through the clock tree and global routing
on 4 threads, with the routed tile's views (LEF, SS and FF Liberty, GDS). It was stopped in the first iteration
of detailed routing, because detailed routing of the top takes longer than was left of the working session (the
earlier RTL's first iteration alone took 1 h 32 min on 4 threads, see the first routing record). The stage times
were 20 minutes to placement, 224 s for the tree, 496 s for its repair and 1,220 s for global routing.

Placement
---------

With the routed tile's views in place of its clock-tree views, setup at placement read +36.7 ps at SS and hold
+21.7 ps (ideal clocks), against +62.8 ps and +20.3 ps in the placement record. The floorplan check passed 27 of
27.

Clock tree
----------

The tree follows the plan: a trunk of six buffers along the middle channel to the root at (596.7, 107.5) um, and
seven taps, one per tile column and one for the top region, each behind five buffers over 423.9 um of wire::

    clock core_clk ss tiles        12 sinks, latency 813.4 to 830.6 ps, mean 822.1 ps
    clock core_clk ss registers  8900 sinks, latency 757.7 to 877.5 ps, mean 814.3 ps
    clock core_clk ss srams         6 sinks, latency 796.1 to 833.0 ps, mean 815.1 ps
    clock core_clk ss skew 119.8 ps over every sink, tiles included
    clock core_clk ff skew 92.1 ps over every sink, tiles included

The means of the three groups agree within 8 ps, but the top region's registers spread over 120 ps at SS, which
misses the 100 ps limit. The spread is between the branches behind the clock gates and the free ones, which
the tree script balances since this run (105.3 ps at SS, in the clock tree record). The repair
after the tree inserted 9,225 hold buffers, and another 415 followed at global route.

========================= =============== =============== ===============
figure                    tree, before    tree, after     global route,
                          repair          repair          after repair
========================= =============== =============== ===============
setup WNS at SS           -40.3 ps        +9.7 ps         -132.9 ps
setup TNS at SS           -0.23 ns        0               -0.20 ns
setup WNS at FF           +230.6 ps       +230.6 ps       +205.9 ps
hold WNS at SS            -113.5 ps       +17.3 ps        +11.4 ps
hold WNS at FF            -83.0 ps        +9.7 ps         -2.1 ps
========================= =============== =============== ===============

Global route
------------

No layer overflows, with 550,542 um of wire::

    M2             1991140        206181           10.35%             0 /  0 /  0
    M4             1911850        159741            8.36%             0 /  0 /  0
    M7             3767070          4387            0.12%             0 /  0 /  0
    Total         14543077        790887            5.44%             0 /  0 /  0

The setup miss is on two endpoints, the reset taps of the two east columns, fed by ``u_reset_channel`` at the
middle of the channel::

    g_column[5].u_reset_tap/reset_out_n$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1697.78 1830.72 -132.94 (VIOLATED)
    g_column[4].u_reset_tap/reset_out_n$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1707.75 1776.54  -68.79 (VIOLATED)

The net runs 334 um to the far tap in the channel, where the global router has only the tracks between the rows,
and the stage repairs hold but not setup with the routed wires. The stage needs a setup repair on global-route
parasitics, or the net a layer assignment on M6 and M7.

Setup repair at global route
----------------------------

A second run from the same placement, with the present tree script (skew 105.3 ps at SS) and a setup repair
with the routed wires added to the global-route stage (``repair_design``, then ``repair_timing`` held as after the
tree), made the channel reset worse, not better::

    global route: ss setup -133.0 ps, tns -202.3 ps, hold 12.2 ps
    global route, after repair: ss setup -386.9 ps, tns -1169.5 ps, hold 11.1 ps
    global route, after repair: ff setup -188.8 ps, tns -345.1 ps, hold -2.1 ps

``repair_design`` put 9 buffers on 6 nets, the incremental reroute after legalization lengthened the channel
reset nets, and four column taps then missed (-386.9 ps at column 5, -211.1 ps at column 1). The change was not
kept. The net wants a buffer chain placed by script along the channel, like the column registers, or the upper
layers by a layer assignment, ahead of global routing.

Not checked
-----------

Detailed routing, the final database, GDS, extraction and the sign-off of the top, and flat timing over both
levels.
