srf_engine: scan chains grouped by clock net, late gates and leaf buffers
=========================================================================

Working runs of the top's placement and clock tree stages in one build folder, on the tile's clock-tree views of
the release build started at commit c9c9629 (the tile rebuilt from an empty folder), 4 threads.
The figures below are the tree stage's own placement estimate; none of them is a routed or sign-off figure.

Cause
-----

The first run, at commit c9c9629 with the per-gate branches of 1263b4c (each late clock gate on an inverter pair
of its own from the top tap), read 57.3 ps of skew at SS and 62.2 ps at FF at the tree stage, and the hold repair after the tree stopped::

    [INFO RSZ-0046] Found 8228 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 12572 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Of the 3,705 hold misses at SS before repair (5,875 at FF), all but about a hundred were scan inputs: 1,869 in the
source FIFO, 945 in the walk queue, 176 in the fabric FIFO's head slots (the worst, -186.0 ps, from ``scan_in[9]``).
The top's chains are stitched by location, so in the bit-sliced FIFOs and queues each shift hop joins two entries
behind different clock gates. The worst source FIFO hop, ``g_entry[0].value[19]`` to ``g_entry[14].value[19]``,
shared its clock path only down to the top tap; below it the launch took 235 ps and the capture 330 ps at SS with
the derates, each gate behind its own branch and seven delay pairs. The top tap's net was still at 200.1 ps at SS,
loaded by the 26 INVx11 inputs of the per-gate branches.

Changes
-------

- ``flow/srf_engine/scan_stitch.tcl``: each chain is stitched again with the flops of one clock net together, in
  the order in which the location order first meets each net; the chain's ends stay. The three compute chains
  cross between clock nets 28, 70 and 73 times, the fabric chain 11 times; hop buffers rose from 54 to 334.
- ``flow/srf_engine/clock_tree.tcl``: one branch (an inverter pair from the top tap to the centre of the gates) for
  each unit's late gates: 15 in the source FIFO, 8 in the walk queue, 8 in the result capture, 2 each in the
  decoder and the fabric FIFO.
- ``flow/srf_engine/clock_tree.tcl``: every buffer of the tree builder that drives only registers and SRAMs moves
  to the centre of its sinks when more than 10 um from it (33 buffers). The leaf behind the decoder's half gate
  had stood 60 um from its 13 registers, which saw 96 to 114 ps at SS.

Result
------

=============================== ============== ================ ================
tree stage, cts views           first run      grouped chains,  and leaf buffers
                                               branch per unit  moved
=============================== ============== ================ ================
skew SS / FF, tiles included    57.3 / 62.2 ps 54.3 / 59.6 ps   49.6 / 57.0 ps
top registers' mean at SS       988 ps         902 ps           902 ps
delay pairs on each column tap  6              1                1
hold endpoints before repair    8,228          1,189            1,154
hold buffers                    12,572 (limit) 1,149            1,183
after repair, setup SS          not reached    +20.3 ps         +6.2 ps
after repair, hold SS / FF      not reached    +15.5 / +9.9 ps  +14.2 / +10.0 ps
=============================== ============== ================ ================

Clock nets still over the flow's 80 ps at SS after the slew repair: the fabric clock's port net (147.7 ps), the
trunk's last net (108.0 ps, seven tap inputs along 97 um), the leads of the fabric FIFO's and the result capture's
late-gate branches (157.9 and 105.8 ps, one inverter input each at 159 and 121 um), and nine inner nets of the top
registers' tree driven by BUFx24 (82 to 136 ps). Each of these drives only tree cells, not a register.

Global route
------------

The same working build continued through the global route stage (898 s), the first run of the clock balance on
the routes (``flow/srf_engine/clock_balance.tcl``). The first try stopped in the repair after the balance on
``EST-0104`` (inconsistent parasitics state); with a fresh route and estimate after the balance (a612dea)::

    global route: ss setup -104.9 ps ...                      (before the balance)
    clock core_clk ss skew 59.9 ps over every sink, tiles included
    clock core_clk ff skew 63.9 ps over every sink, tiles included
    clock_balance: leaves from 925.6 to 973.6 ps at ss, target 951.0 ps
    clock_balance: columns and leaves, 415 delay pairs ahead of 412 of 987, 17.1 ps a pair on average
    clock_balance: column taps, none early by more than 10.0 ps
    clock_balance: column register chains, none early by more than 10.0 ps
    global route, clock balanced: ss setup -100.4 ps, tns -4684.3 ps, hold -0.7 ps
    global route, after repair: ss setup 21.6 ps, tns 0.0 ps, hold 17.1 ps
    global route, after repair: ff setup 184.2 ps, tns 0.0 ps, hold 9.2 ps
    clock core_clk ss skew 56.2 ps over every sink, tiles included
    clock core_clk ff skew 72.4 ps over every sink, tiles included

No layer overflowed (6.33% of the resources, 640,361 um of wire); the repair added 134 buffers for slew and wire
length and 590 hold buffers. The balance levels at SS only: it took the skew at SS from 59.9 to 55.3 ps and the
skew at FF from 63.9 to 67.1 ps. Why FF moved the other way was not analysed; the INVx3 delay pairs, which may
scale between the corners otherwise than the tree's buffers, are one suspect. Setup before the balance read
-104.9 ps at SS (TNS -5.17 ns), which the repair closes.

Column register chains at both corners
--------------------------------------

The release build's global route (final tile views, commit a612dea) read 61.6 ps of skew at SS before the balance
and 78.8 ps after it (73.8 and 55.1 ps at FF). A latency listing of its database (a fresh global route and
estimate, every compute register at both corners) showed the latest registers at SS all on the column register
chains: the row feed's falling-edge registers on column 0's chain at 1,055 ps and the column reset registers at
1,025 to 1,038 ps, against a mean of 998 ps, while at FF the same registers were among the earliest (675.5 ps on
column 1). Each chain is 13 or 14 INVx3 delay pairs; the balance had levelled them at SS only and only by adding
pairs, and the one pair that the column taps took then moved them later still.

Commit 54e0672 sets each chain's pair count for both corners, either way. On the working build's database (tile
clock-tree views), the same global route stage::

    clock_balance: clock_column_3_registers -39.6 ps early at ss and -5.5 ps at ff, -2 delay pairs (16.8 and 9.2 ps a pair)
    clock_balance: clock_column_3_registers now -5.6 ps early at ss and 13.5 ps at ff
    clock core_clk ss skew 43.5 ps over every sink, tiles included        (55.3 ps before the change)
    clock core_clk ff skew 67.6 ps over every sink, tiles included        (67.1 ps)
    global route, after repair: ss setup 21.6 ps, tns 0.0 ps, hold 17.1 ps
    global route, after repair: ff setup 192.7 ps, tns 0.0 ps, hold 9.2 ps
    clock core_clk ss skew 53.1 ps over every sink, tiles included        (56.2 ps)
    clock core_clk ff skew 64.3 ps over every sink, tiles included        (72.4 ps)

At FF the falling-edge registers now come last (mean 681.3 ps against 655.0 ps for the rising ones, latest
701.1 ps on the row feed's registers on top-tree leaves); the leaves are still levelled at SS only. The release
build's detailed route started from the global route of a612dea, without this change.
