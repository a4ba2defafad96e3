force_tile: global route with repair margins and a second repair round
======================================================================

A working run of ``flow/force_tile/global_route.tcl`` at commit 5e33c58 on 3 threads, from the clock tree database
of the release build (``4_1_cts.odb`` of the 126.144 um outline), to decide the tile's next layout. It was not
routed in detail; the release build of the tile at that commit decides the routed figures.

Cause
-----

The routed tile of the release build failed sign-off's electrical check at FF: 31 pins of ``results/net1725``, a
BUFx10 placement buffer with 87 loads, read up to 332.3 ps against the limit of 320 ps. A threshold swap of the
driver alone was tried on the routed database in a scratch session (not written back): SLVT gave 329.8 ps,
BUFx12f 328.8 ps and BUFx12f in SLVT 326.7 ps, so the slew comes from the wire and the load, and the net has to
be split. The repair at global route had passed it without margin.

The log of the same stage also showed hold at FF moving after the repair::

    [INFO RSZ-0032] Inserted 114 hold buffers.          (hold +10.0 ps at FF after the repair)
    global_route: fast setup wns 68.9 ps, tns 0.0 ps, hold wns -8.5 ps, tns -137.3 ps

that is, once the repair buffers were legalized and routed incrementally; the routed tile then read -5.0 ps
before its ECO swaps and +2.3 ps after them, under the 8 ps the ECO stage aims at.

Change
------

``repair_design -slew_margin 20 -cap_margin 20``, and a second round of setup and hold repair after the first
incremental route, with its own incremental route.

Result
------

The design repair put 5 buffers on 3 nets; ``results/net1725`` keeps 26 pins. The first round gave the same
figures as the release build; the second::

    global_route: after the first repair, fast setup wns 68.9 ps, tns 0.0 ps, hold wns -8.5 ps, tns -137.3 ps
    [INFO RSZ-0032] Inserted 185 hold buffers.
    global_route: slow setup wns -1.3 ps, tns -1.3 ps, hold wns 31.1 ps, tns 0.0 ps
    global_route: fast setup wns 68.3 ps, tns 0.0 ps, hold wns 9.8 ps, tns 0.0 ps

Setup stays at -1.3 ps at SS on ``res_out[6]``, which the ECO stage's SLVT swap mended in the release build.
