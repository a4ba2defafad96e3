Floorplan
=========

``srf_engine`` is a rectangle four times as wide as it is tall. The top region takes the west end
at full height, with every port on the west edge. The two tile rows run east from it, the north row mirrored
about the x axis, so that both rows face the middle channel with their north pins and their bus band. A 30 x
30 um keep-out is centred on the south edge, and both rows break around it. The scripts in ``flow/srf_engine/``
derive every position below from the tile's LEF and the figures in ``settings.tcl``, so a new tile outline moves
the floorplan with it. The figures in this chapter are those of the floorplan of 5520dfd, whose tile abstract
is 109.296 x 112.1 um; the make signoff of 0494b84 built the same floorplan, and its floorplan check read the die
at 956.448 x 239.220 um (228,801 um2, 3.998 times as wide as tall) and the middle channel at 9.968 um.

.. image:: ../runs/img/srf_engine_place.png

Die
---

The keep-out is centred on the die, so the gap in the south row is centred on the die too. With ``TILES_PER_ROW``
= 6 and a top region of two tile pitches, two columns stand west of the gap and four east of it. The die width
follows from the east half, which holds half the gap, four tiles, three column channels and the east margin.

=============================== =============== ==============================================================
figure                          value           derivation
=============================== =============== ==============================================================
tile w x h                      109.296 x 112.1 the tile's LEF
keep-out gap G                  40 um           the keep-out and 5 um of clearance on each side
column channel c                3.984 um        about 4 um, so that the pitch w + c is a whole number of M5
                                                tracks (113.280 um)
east margin E                   9 um            rows for the tie cells of the east row ends
half width                      478.184 um      G / 2 + 4 w + 3 x 4 um + E
die width                       956.448 um      twice the half width, up to a pair of sites
middle channel                  9.968 um        10 um less the track snap, never over 10 um
north and south margins         2.5 um          about 2.5 um beyond each row
die height                      239.220 um      2 x 112.1 + 10 + 2 x 2.5, up to a pair of rows
core                            die less 1.08   four rows, so the outer rails keep their vias
top region                      235.632 um      west edge to column 0, 2 (w + c) + E less the snaps
=============================== =============== ==============================================================

The die is 228,801 um2 with an aspect of 4.00, against the specification's goals of at most 231,000 um2 and 3.6
to 4.4. Each micron of tile width adds eight microns to the die's width and each micron of tile height two to its
height, so the tile's shape sets the die's: for a die four times as wide as tall, the tile must be 2.75 um
narrower than it is tall (Tile floorplan, Outline).

Tile rows
---------

============ ========== ========== ================================================================
row          y (um)     orient     columns, x of the west edge (um)
============ ========== ========== ================================================================
north        124.612    MX         235.632, 348.912, gap, 498.240, 611.520, 724.800, 838.080
south        2.544      R0         the same
============ ========== ========== ================================================================

Both rows keep the same column positions, so every hop in one row matches the hop in the other, and the clock taps
of a column line up. A tile is placed so that its west and east pins lie on the top's M4 tracks and its north
pins on the top's M5 tracks. The column channels hold no rows, so no cell is placed there and every hop is a
straight M4 wire from pin to pin. The gap is 40.032 um wide in both rows, and the east margin is 9.072 um. In the south row the keep-out takes its
lower 30 um, and the bus band, in the upper part of the tile, crosses above it on M4 with its repeaters beside it.
The row ends have no neighbour. The east tiles' result inputs are tied low by cells in the east margin, and their
scan outputs return to the west edge on M6 and M7.

The middle channel holds the clock trunk, the column reset registers and the repeaters of the long wires. Each
column's falling-edge reset register is placed by script at the middle of its column, between the two tiles that
it resets, with the column's tap register 3 um east of it, and the channel's own reset register at the middle of
the channel.
A soft placement blockage over the channel keeps the global placer's other cells in the top region, and lets
legalization and later buffers use it.

Keep-out
--------

The keep-out spans x 463.224 to 493.224 um and y 0 to 30 um. A hard placement blockage keeps cells out, and
routing obstructions on M1 to M5 keep out signal wires, supply shapes and vias that land on M5. The rows are
cut at the gap below 30 um. M6 to M9 cross the keep-out.

Top region
----------

The logic of the top region runs west to east in the order of its data flow. The three SRAM columns take
3 x 16.72 um, and the logic columns share the rest in the proportions 40 : 36 : 24 : 33.

=================== ============== ===================================================================
column              x (um)         contents
=================== ============== ===================================================================
fabric              0 to 55.8      port registers, both crossing FIFOs, reset synchronizers, decoder
node SRAMs          55.782         ``u_node_sram_low`` south, ``u_node_sram_high`` north
walk                72.5 to 122.7  walk contexts, box test, work queue, thresholds
particle SRAMs      122.688        ``u_particle_sram_0`` south, ``u_particle_sram_1`` north
leaf expander       139.4 to 172.9 leaf expander and the read multiplexer of the particle SRAMs
particle SRAMs      172.854        ``u_particle_sram_2`` south, ``u_particle_sram_3`` north
feed                189.6 to 235.6 source FIFO, row feed and result capture, against column 0
=================== ============== ===================================================================

The SRAMs stand against the core's south and north edges (y 1.104 and 154.104 um), which leaves a band of 69 um
at mid-height, level with the middle channel, through which the sources flow east and the results west.
No SRAM stands between the row feed and the rows.

Every SRAM has all its pins on one vertical edge on M4, with the clock and control pins at the top of the
master. Each is oriented so that its pin edge faces the logic that uses it and its control pins face the middle
band.

====================== ======== =========== ===============
SRAM                   orient   pins face   logic
====================== ======== =========== ===============
``u_node_sram_low``    MY       east        walk
``u_node_sram_high``   R180     east        walk
``u_particle_sram_0``  MY       east        leaf expander
``u_particle_sram_1``  R180     east        leaf expander
``u_particle_sram_2``  R0       west        leaf expander
``u_particle_sram_3``  MX       west        leaf expander
====================== ======== =========== ===============

A halo of 2 um is kept free of rows around each SRAM, for the hold buffers that its inputs need at every corner.

Pins
----

Every port is on the west edge on M4, in three groups that the pin placer keeps in order. The clocks, resets and
test ports sit at mid-height, within 12 um of the middle, where the compute clock trunk leaves for the middle
channel. The fabric port lies south of them, beside the fabric FIFO, and the result port north of them.

Routing layers
--------------

The top routes signals on M2 to M7. The tiles obstruct M1 to M5, so over the tiles the top's signals use M6 and
M7 alone. M8 and M9 carry only supply.

Power grid
----------

=========== ====== ========= ========= ======================================================================
layer       dir    width     pitch     where
=========== ====== ========= ========= ======================================================================
M1, M2      h      0.018     0.54      rails on every row: top region, middle channel, gaps, east margin
M5          v      0.12      5.4       over the rows and the SRAMs, where the SRAMs' M4 supply pins join it
M6          h      0.288     5.4       whole die, joining the tiles' M5 supply straps
M7          v      0.544     10.8      whole die
M8          h      1.6       8         whole die
M9          v      1.6       8         whole die, the supply pins
=========== ====== ========= ========= ======================================================================

The pitch is that of one net, and VDD and VSS alternate. Nothing below M6 enters the keep-out. The vias between
M6 and M7 use a cut pitch of 0.078 um and those between M8 and M9 one of 0.114 um, the pitches at which the
sign-off deck accepts them. Each SRAM is counted at 4 mW.

The die's bumps are taken as a 16 um pad for each rail every 50 um in both directions, VDD centred at (25 + 50 i,
25 + 50 j) um and VSS at (50 + 50 i, 50 + 50 j) um. Each pad feeds the M9 straps of its net under it, two straps
at this pitch, at its centre and 6 um to either side along each strap. ``flow/srf_engine/power_sources.tcl`` writes
these points from the power grid to ``build/srf_engine/power_sources.toml`` for the sign-off configuration. On
this die that is 95 VDD pads with 570 points, in five rows of 19, and 72 VSS pads with 432 points, in four rows of
18, since the VSS row at y = 250 um falls outside the die. The top's share of the IR-drop limit is 2.5%.

Clock structure
---------------

``core_clk`` enters on the west edge at mid-height and runs east in the middle channel to the centroid of its
sinks, which is the root of a balanced tree. The tree has one tap for each tile column and one for the top region.
Each column tap drives the clock pins of its north and south tile, which both face the channel, and the column's
reset registers. Those registers, and any other register placed in the channel, hang on a chain of delay pairs
from the nearest column tap, sized for each column so that they are clocked with the tiles' registers, one tile
insertion behind the tap, and not a whole insertion ahead of every other sink.
The top region's tap has the same wire length as the column taps, so that the wire delay, which is the same at
every corner, cancels and only cell delays need matching. A branch shorter than the longest runs away from its tap
and back along the channel.

The trunk, the branches and every delay element are built of inverters in pairs, at most 50 um apart, with an
inverter on each corner of a branch. A buffer's falling edge is slower than its rising edge, by about 6 ps at SS
for the trunk's buffer, and through twelve buffers the first routed top clocked every falling-edge register
about 40 ps behind the rising-edge ones. Through like inverters the two edges take each stage in turn and come out
even. An inverter on each corner keeps the router from cutting a folded branch short. The branches differ by a
pair or two, and each column is then levelled with the latest column at SS by delay pairs ahead of its tap.

The top's registers and SRAMs are balanced against the routed tile's clock window: the earliest and the latest
late arrival of the tile's registers after its pin, which the tile's view stage writes beside each timing view
(``force_tile_ss.clock``, ``force_tile_ff.clock``) at the edge that the top delivers to ``core_clk``, 35 ps at SS
and 19 ps at FF. On the tile of a64d819 that window is 238.4 to 285.9 ps at SS and 145.8 to 165.9 ps at FF. Flat
timing measures skew over the same late arrivals. The view's own clock tree paths are no such window (their rising
pair read 202.6 and 241.3 ps at SS on the same tile with an ideal edge), and the top of 1b3518c, balanced on their
midpoint, clocked its registers about 40 ps ahead of the tiles, 118.0 ps of skew at SS in flat timing. The top tap drives two
inverter pairs, one for the clock gates' clock pins and one for the ungated registers, because the tree builder
takes a gate for a plain sink and the registers behind a gate then arrive one gate and one sub-tree later (40 to
70 ps at SS on the first tree). The ungated registers' pair gets delay pairs ahead of it up to the gated
registers' mean, and a clock gate whose registers still arrive early against the ungated ones gets delay pairs
ahead of its clock pin. A gate whose registers still arrive late, behind a deep branch of the gates' tree, moves
onto the top tap's own net and is delayed back into line the same way. The tree builder's leaves still spread about 60 ps, so every leaf whose registers arrive
early against the top's mean gets delay pairs ahead of its driver. Each SRAM clock pin has a driver of its own
beside the nearest leaf of the register tree, since the macro's pin load on a leaf net made that leaf's registers
20 to 35 ps late. The global route stage sets the top's registers 15 ps after the tiles, since the detailed
routes bring them further forward than the tiles' pins (75 to 88 ps against 61 to 62 ps at SS on the layout of
1b3518c).

The routed wires do not keep the global route's balance, so the ECO stage levels the compute clock once more on
the extracted parasitics (``flow/srf_engine/clock_level.tcl``) by threshold swaps of tree cells, which keep every
footprint and wire. At the corner with the wider spread, one inverter or buffer above the earliest sink takes the
next slower flavour (LVT to RVT, SLVT to LVT), or one above the latest sink the next faster one, always the cell
nearest the root whose sinks all stay at least 4 ps clear of the other end; a swap stays only if neither corner's
spread grows and the pins that the cell drives stay within 288 ps of slew, or no slower than before, against the
320 ps limit at SS; the ECO's data-path swaps keep the same slew rule. It stops at 70 ps. On the routed top of 1b3518c it took the spread from 122.4 to 69.8 ps at SS and
from 76.0 to 69.8 ps at FF with 31 swaps in 57 trials, in 11 minutes. The skew limit over the compute domain,
tiles included, is 100 ps.
``fab_clk`` stays in the fabric column and needs no trunk.

Scan chains
-----------

Chains 0 to 3 enter the north row at column 0 and chains 4 to 7 the south row, pass through every tile of their
row, and return from the east tile to the west edge. Chains 8 to 10 hold the top's compute-domain flops and chain
11 its fabric-domain flops, stitched by location after global placement. The scan inputs of the flip-flops are
timed in functional mode too, so no long hop may end at a flip-flop. The column reset registers in the middle
channel therefore trail chain 10 from west to east, and the one long hop, from the east end back to
``scan_out[10]``, ends at a port whose setup functional mode does not check.
