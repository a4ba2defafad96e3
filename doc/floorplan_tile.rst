Tile floorplan
==============

``force_tile`` is a rectangle of standard cells with no macro inside. It is placed twelve times in the top, in a
south row of six unmirrored (R0) and a north row of six mirrored about the x axis (MX), so that both rows face the
middle channel with their north edge and their bus band. The floorplan is built by the scripts in ``flow/force_tile/``
with the settings of ``flow/force_tile/physical.mk``, and every size below is derived in those scripts from the
synthesized netlist.

Outline
-------

The routed tile must stand at 60% utilization once the clock tree, hold buffers and timing repair are in, and it
must be shaped so that the die is about four times as wide as tall. The outline is therefore sized from the
netlist as it will be placed, after the scan swap, with an allowance for the cells that come later.

1. The cell area of the synthesized netlist is summed with every DFFHQN and DFFLQN counted as the SDFH or SDFL of
   the same drive that replaces it. Synthesis buffers are left out, because global placement removes them and
   repair inserts the buffers that it needs.
2. The core area is that cell area times 1.10 (``TILE_GROWTH``, the allowance for tree, hold and repair cells),
   divided by 0.60. On the routed tile of the release build of c5c5366 those cells came to 10.3% of the
   scan-swapped area. The allowance of 1.13 used there left that tile at 58.4%.
3. The height is 112.1 um (``TILE_HEIGHT_UM``), with a core margin of 1.08 um (20 sites, 4 rows) on every side.
   The core holds 407 rows of 0.27 um.
4. The width is the core area over the core height plus both margins, rounded up to a multiple of 0.432 um, so
   that the outline stays on both the site pitch (0.054 um) and the M5 track pitch (0.048 um).

The height follows from the die. The die is twice the tile height plus 15 um tall, and twice (4 w + 41) um wide
for a tile of width w, because the keep-out's half gap, four tiles, three channels and the east margin make up
half of it (Floorplan, Die). A die four times as wide as tall then needs w = h - 2.75 um. With the core area
fixed, that is a tile about as wide as it is tall, 109.3 um wide at 112.1 um. The same area at the old height of
100 um would be 126 um wide and give a die 5.1 times as wide as tall.

=========================================== ==================== ==============================
figure                                      plan                 floorplan of 5520dfd
=========================================== ==================== ==============================
synthesized cells                           28,000               49,619
flip-flops                                  6,500                7,354
scan-swapped cell area, no buffers                               6,415.5 um2
core area needed                                                 11,761.8 um2
core                                                             107.136 x 109.890 um
outline                                     83 x 100 um          109.296 x 112.1 um
=========================================== ==================== ==============================

The make signoff of 0494b84 derived the same figures (its floorplan stage reported a scan-swapped cell area 6,415.5
um2, core area needed 11,761.8 um2, outline 109.296 x 112.100 um, 407 rows), and its routed tile stands at 60.2% by
the project's utilization check (7,081.9 um2 of cells in a core of 11,773.2 um2).

The synthesized tile is larger than planned, so the outline is larger than the plan's 83 x 100 um in both
directions. The die follows from it (Floorplan, Die).

Rows and taps
-------------

Rows use the ``asap7sc7p5t`` site. ``TAPCELL_ASAP7_75t_L`` is placed as end cap at both ends of every row and
as well tap every 25 um, inside the kit's 30 um distance.

Pins
----

Every signal pin toward a neighbour is on M4 on the west or east edge. West and east pins of the same signal sit
at exactly the same y, on the same M4 track, so that a neighbour's pin faces it straight across the channel. The
pins form one band centred at three quarters of the height, one pin every four M4 tracks (0.192 um). The band runs
from y = 65.100 um to y = 103.308 um, which keeps it in the upper half with 9 um to spare below the north edge.
The mirrored north row sees the band in its lower half, facing the middle channel, and the pairs stay matched
because mirroring moves both edges alike.

==== ============================== ============================== ==========================================
slot west                           east                           note
==== ============================== ============================== ==========================================
0    ``src_in[0]``                  ``src_out[0]``                 top of the band, y = 103.308 um
...  ``src_in[k]``                  ``src_out[k]``                 one slot lower for each bit
130  ``scan_in[0]``                 ``scan_out[0]``                scan pairs near the middle of the tile
134  ``res_out[0]``                 ``res_in[0]``
...  ``res_out[k]``                 ``res_in[k]``
198  ``res_out_valid``              ``res_in_valid``
199  ``res_out_ready``              ``res_in_ready``               bottom of the band, y = 65.100 um
==== ============================== ============================== ==========================================

The north pins are on M5 at the north edge, each in the gap between two pairs of supply straps, so that no pin
touches a strap. ``core_clk`` is in the gap nearest the centre of the edge (x = 54.828 um on the floorplan of 5520dfd),
which lines it up with the column's clock tap in both rows. ``rst_n`` is one gap west of it, and ``scan_en`` and
``test_mode`` one and two gaps east.

Pins are 0.24 um long and as wide as their layer's minimum width (0.024 um).

Power grid
----------

================= ======= ============================================================================
layer             use     geometry
================= ======= ============================================================================
M1                rails   0.018 um wide on every row boundary, following the cell rails
M2                rails   0.018 um wide over the M1 rails, joined to them by vias
M5                straps  VSS and VDD pairs, 0.12 um wide, 0.072 um apart, every 2.976 um, first at
                          1.5 um from the core edge, joined to M2 through M3 and M4 via stacks
================= ======= ============================================================================

The M5 straps are the tile's supply pins, and the top joins them from above. The grid has no ring, because a ring
on M4 would cut across the edge pins. Supply and signals stay on M1 to M5.

Routing layers
--------------

Signals are routed on M2 to M5, with M1 left to the cells and the rails, and the flow estimates wires on those
layers. The top routes over the tile on M6 and M7 only, so the abstract view blocks M1 to M5 over the whole
outline.

Scan
----

Before placement every DFFHQN and DFFLQN is replaced by the SDFH or SDFL of the same drive
(``flow/common/scan_swap.tcl``). Both kinds have only QN, which is !D while SE is low, so D, CLK and QN keep their
nets and the logic is unchanged. SE goes to ``scan_en``. The clock gates already take ``scan_en`` on their test
enable in the RTL.

After global placement the scan flops are stitched into four chains by location
(``flow/common/scan_stitch.tcl``). Chain i runs from ``scan_in[i]`` on the west edge to ``scan_out[i]`` on the
east edge. It starts at the rising-edge flop nearest its scan input and ends at the falling-edge flop nearest its
scan output, which is one of the launch registers of the east edge. The next tile's first flop then captures half
a shift period after the launch, as on every other channel hop. The remaining flops are cut into four horizontal
bands of equal count, the northmost band to the chain whose pins are northmost. Inside a band the flops are taken
in columns from west to east, each about three flops wide, going down and up in turn. A hop longer than 10 um
gets a buffer beside its driver, so that a long scan wire never loads a functional net. The chains differ in
length by at most one flop.

Placement
---------

Synthesis buffers are removed, and global placement runs timing driven and routability driven at a target density
of 0.65. After stitching, every switching port gets a buffer (``buffer_ports``), ``repair_design`` fixes slew,
capacitance and fanout, and ``repair_timing`` repairs hold with 5 ps of margin (``HOLD_MARGIN_PS``). With ideal
clocks only the paths from ``rst_n`` can need it, because their minimum input delay counts the skew alone (tile
constraints, Reset). Detailed placement legalizes the result.

Threshold flavours
------------------

Synthesis maps for delay from LVT, RVT and SLVT cells and leaves more than a third of the cells SLVT, against the
specification's limit of 32% at every level. Most of them lie on paths with 150 ps or more of setup slack, because
the mapper picks the fastest cell whatever the slack. After repair, ``flow/force_tile/threshold_swap.tcl`` therefore
takes the SLVT cells in order of falling slack and replaces each by the LVT cell of the same footprint. A swap is
kept only while the worst path through the cell keeps 100 ps of setup slack (``SLVT_SWAP_MARGIN_PS``), which leaves
room for the clock tree and the routed wires. No cell moves, and hold paths only get slower. Cells that the clock
tree and hold repair add later count against the same limit.

``make force_tile-report`` gives the share of each flavour after every stage from synthesis to detailed placement.

===================== ======== ======== ========
stage                 LVT      RVT      SLVT
===================== ======== ======== ========
synthesis             21.0%    39.9%    39.2%
global placement      24.2%    42.2%    33.7%
repair                24.9%    41.7%    33.3%
threshold swap        56.9%    41.7%    1.4%
detailed placement    56.9%    41.7%    1.4%
===================== ======== ======== ========

Checks
------

``flow/common/check_floorplan.tcl`` holds the placed tile and the settings to this chapter. It fails on any of the
following.

=========================== ==================================================================================
item                        rule
=========================== ==================================================================================
settings                    routing, strap and pin layers at most M5; utilization target 0.60; four chains
utilization                 placed cells and taps over the core, between 0.60 / 1.10 - 3 points (51.5%) and
                            0.60 + 2 points (62%)
placement                   every instance placed
threshold flavours          SLVT cells at most 32% of the cells (``SLVT_LIMIT``, which must be 0.32), taps, end
                            caps, fill and decap aside
pin sides                   every port on its edge and layer, with one shape
pin offsets                 each west and east pair at the same y
pin band                    every edge pin in the upper half
supply pins                 VDD and VSS pins on M5 only
routing layers              no supply wire or pin above M5
scan                        no flip-flop without scan; each chain traced from its scan input to its scan
                            output through buffers and inverters, starting at a rising-edge flop and ending at
                            a falling-edge one; every scan flop in exactly one chain; lengths within one flop
=========================== ==================================================================================

``make force_tile-check`` runs it on ``build/force_tile/3_place.odb``. With ``FORCE_TILE_BAD=1`` the target first
writes a copy of that database with ``src_out[7]`` one M4 track above ``src_in[7]`` and chain 2 cut at its start
(``tests/cases/force_tile_bad_place.tcl``), and the check must fail on it.
