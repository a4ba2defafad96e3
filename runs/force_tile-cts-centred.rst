force_tile: clock tree with the port registers centred
=====================================================

The first clock tree of the tile (``make force_tile-cts``, ``flow/force_tile/cts.tcl`` without the trimming step)
met timing after repair at the clock tree stage, but lost it again at global routing on the output ports::

    cts: slow setup wns -7.3 ps, tns -7.3 ps, hold wns 21.9 ps, tns 0.0 ps
    global_route: slow setup wns -17.1 ps, tns -378.1 ps, hold wns 22.8 ps, tns 0.0 ps
      -17.1 feedthrough/res_in_ready$_DFF_N_/QN res_in_ready
      -12.9 feedthrough/res_out[25]$_DFF_N_/QN res_out[25]

Cause
-----

The tree builder makes one tree behind each of the seven clock gates and one for the 874 ungated registers, then
pads the ungated branch with delay buffers (``CTS-0036 inserted 13 delay buffers``) until its latest register
matches the latest gated one. Every register at a neighbour port (507, found by tracing from the ports) is on the
ungated branch, so they were clocked 16.5 ps after the mean arrival at SS, by the same midpoint measure that the
port budgets use. The output budget counts from the mean, so every ``res_out`` and ``res_in_ready`` launch lost that
time, and it cannot be repaired in the data path because the launch flops are scan flops, which the flow does not
resize.

Fix
---

After the tree is built, the clock stage measures the mean arrival of the port registers against that of all
registers at SS and takes delay buffers off the port registers' clock paths, the most shared first, while the port
registers stay more than 12 ps (half a buffer) after the mean. One buffer came out::

    cts: 507 port registers 16.5 ps after the mean at slow, 6 delay buffers on their paths
    cts: 507 port registers -1.0 ps after the mean at slow, 5 delay buffers on their paths

The input captures (``src_in`` into ``bus/source_item``) then start repair 39 ps short at SS, and repair brings them
to +4.6 ps with 677 cells resized and 3 buffers added.

===================================== ================ ================
figure, after repair at the tree      first tree       centred tree
===================================== ================ ================
port registers after the mean, SS     16.5 ps          -1.0 ps
setup WNS, SS                         -7.3 ps          +4.6 ps
setup TNS, SS                         -7.3 ps          0
hold WNS, FF                          +7.7 ps          +7.7 ps
insertion mean at SS                  270.6 ps         268.5 ps
insertion spread at SS                60.0 ps          41.4 ps
insertion mean at FF                  162.2 ps         161.0 ps
insertion spread at FF                30.1 ps          18.6 ps
hold buffers                          2,638            2,662
===================================== ================ ================

All figures are from estimated wires after the tree (``estimate_parasitics -placement`` with the clock wires on
M5) in a session with both corners loaded, the 10 ps setup and hold margins of ``flow/force_tile/settings.tcl``,
5% derates and the specification's uncertainty.
