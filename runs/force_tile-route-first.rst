force_tile: first routed tile
=============================

``make force_tile-final`` took the placed tile (run record force_tile: placement with the column reset on the
falling edge) through the clock tree with the port registers centred (run record force_tile: clock tree with the
port registers centred), global and detailed routing on M2 to M5, filler cells, the GDS, extraction and the views
for the top, on 6 threads.

Global route
------------

The global router finished with no overflow on any layer, with an adjustment of 0.3 on M2 and the platform's 0.25
on M3 to M5::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              269032        120779           44.89%             0 /  0 /  0
    M3              406690        126651           31.14%             0 /  0 /  0
    M4              317621         74667           23.51%             0 /  0 /  0
    M5              296445          6647            2.24%             0 /  0 /  0

M5 carries the supply straps every 2.976 um and the north pins, so the router leaves it almost empty. Setup at SS
read -27.8 ps on global-route parasitics before repair, and +4.5 ps after it, with hold at FF at +7.0 ps::

    global_route: before repair, slow setup wns -27.8 ps, tns -134.1 ps, hold wns 25.3 ps, tns 0.0 ps
    global_route: slow setup wns 4.5 ps, tns 0.0 ps, hold wns 29.9 ps, tns 0.0 ps
    global_route: fast setup wns 70.6 ps, tns 0.0 ps, hold wns 7.0 ps, tns 0.0 ps

Detailed route
--------------

``detailed_route`` took 76 minutes on 6 threads (7 of them in pin access) and ended clean after six
iterations::

    [INFO DRT-0199]   Number of violations = 14933.
    [INFO DRT-0199]   Number of violations = 1768.
    [INFO DRT-0199]   Number of violations = 1244.
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

The wires are 58,663 um on M2, 78,584 um on M3, 57,210 um on M4 and 3,574 um on M5, with 490,579 vias. Filler
cells (plain fillers only, because the decap cells carry M1 shapes) then fill every row.

Hold after extraction
---------------------

The first sign-off run on this database (``signoff run signoff/force_tile.toml -j 6``) passed setup at every corner
but missed hold by less than a picosecond on one scan hop, in both modes::

    fail hold/func/FF: -0.000377 ns (at least 0), pipeline/axes[2].convert/converted[15]$_SDFF_PP0_/QN
      to feedthrough/skid[2]$_DFFE_PP_/SI; 1 of 14703 endpoints miss

The launching flop sits on the pipeline gate's branch and the capturing flop on the ungated branch, whose leaf
buffer is 40 ps at FF, and the 10 ps hold margin of the repair on global-route parasitics was used up by the
extracted wires. The flow now extracts the routed database (``5_2_route.spef``) and, in ``5_3_hold_swap.odb``,
gives each flop that launches a path with less than 3 ps of hold at FF the RVT cell of the same footprint, keeping a
swap only where every path from the flop keeps 3 ps of setup at SS. The cells have the same pins, so no wire
changes. Five flops were swapped and none put back::

    hold_swap: before, fast setup wns 72.9 ps, tns 0.0 ps, hold wns -0.4 ps, tns -0.4 ps
    hold_swap: after, fast setup wns 72.9 ps, tns 0.0 ps, hold wns 4.0 ps, tns 0.0 ps

Results
-------

The figures below are from ``6_final_report.txt`` (``flow/force_tile/report_final.tcl``: both corners in one
session, the extracted SPEF read for each corner, the functional constraints with the tree built) and from the
second sign-off run.

=================================== ==================== ==================== ====================
figure                              global route         first routed         routed, hold swap
=================================== ==================== ==================== ====================
setup WNS at SS                     +4.5 ps              +0.4 ps              +0.4 ps
setup TNS at SS                     0                    0                    0
hold WNS at FF                      +7.0 ps              -0.4 ps              +4.0 ps
insertion mean at SS                279.8 ps             253.1 ps             253.1 ps
insertion spread at SS              43.3 ps              46.2 ps              46.2 ps
insertion mean at FF                168.6 ps             153.4 ps             153.4 ps
insertion spread at FF              26.8 ps              25.4 ps              25.4 ps
router markers                                           0                    0
cells, fillers and taps aside                            50,912               50,912
cell area                                                7,119.2 um2          7,119.2 um2
utilization                                              60.4%                60.4%
SLVT share                                               2.2%                 2.2%
=================================== ==================== ==================== ====================

The global-route figures rest on estimated wires. Insertion is the midpoint of early and late arrival at each
register's active edge, with the specification's BUFx4 driving the clock port. The Liberty views are written
without that driver (``flow/force_tile/timing_model.tcl``), and read 230.6 ps at SS and 144.0 ps at FF.

Sign-off
--------

The second run of ``signoff run signoff/force_tile.toml -j 6`` on the database with the swapped flops took 21
minutes and gave, in its own words::

    figures: setup_slack_ns=0.004456 hold_slack_ns=0.003951 timed_endpoints=29806 exceptions=2
    SIGNOFF FAIL force_tile (not signed off)

======================================= ==================================================================
figure                                  value
======================================= ==================================================================
setup slack, func at SS, TT, FF         +4.5 ps, +52.2 ps, +70.5 ps
hold slack, func at SS, TT, FF          +25.0 ps, +12.4 ps, +4.0 ps
setup slack, shift at SS                +2,270 ps
clock arrival at SS, TT, FF             253.1 ps, 189.0 ps, 153.4 ps
clock skew, port skew, clock slew       46.2 ps, 37.0 ps, 37.2 ps
router markers, DRC markers judged      0, 0 (17,543 markers in rules that stock blocks break too)
utilization                             60.8%, taps included
======================================= ==================================================================

Every check of the layout, the decks and timing passed its own items: placement, grid, routing, antenna, drc, lvs,
corners, parasitics, slack, clocks, electrical, sdc, constrained and exceptions, as did equiv, structure and
crossings. Each of them still fails one item, because the list of open items names it while nothing fails
under it any more. Three checks stay open:

- ``gatesim``, ``power`` and ``ir``: the tile testbench fails on the final netlist with ``scan_out f in functional
  mode``, because it requires ``scan_out`` to be low in ``func``, while the interface leaves ``scan_out`` undefined
  in ``func`` after insertion. The workload therefore never runs, and power and IR drop are not measured.
- ``rtl``: 66 of 7,418 registers (``feedthrough.res_out``, ``res_out_valid``, ``results.pending[0]``,
  ``results.select``) have next states that differ from the RTL's. ``equiv`` proves the final netlist equal to the
  synthesized one, so the difference is already in the synthesized netlist or in how the check pairs registers
  that synthesis merged (35 registers of the RTL have no partner).
- ``record``: the project has no ``runs/signoff.csv`` yet.

Not run: flat timing with the top, which needs the top's routed database.
