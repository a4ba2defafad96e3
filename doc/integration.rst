Integration
===========

``srf_engine`` is a hard macro, placed eight times on the accelerator die. Each instance contains twelve
``force_tile`` macros in two rows of six, six ``fakeram_256x128`` SRAMs and the top's own logic. Every signal port
is on the west edge, where the fabric router abuts, and the supply enters from above through the straps on M8 and
M9. A 30 x 30 um keep-out on the south edge is left free for the die's thermal sensor and process monitor.

Figures measured on a layout name the run that measured them. The layout of the current sources is the one that
``make signoff`` built at 243ea58, signed off at both levels (Runs), and built again from an empty folder as the
release build of 2d3d10c, which passed ``make release``. Release 1.0, the layout of the make signoff of
0494b84, passed sign-off too but predates the fabric-reset repair of the RTL and the derated check arcs. Figures marked c5c5366
come from the release build of that commit, at the earlier outline of a 126.144 x 100 um tile. The views of the
build that is handed off take precedence over every figure here. Figures that rest on the typical-only SRAM model
or on an abstract are marked as estimates.

Outline
-------

=============== ======================== ======================================
macro           outline                  run
=============== ======================== ======================================
``srf_engine``  956.448 x 239.220 um     floorplan of 5520dfd
``force_tile``  109.296 x 112.100 um     floorplan of 5520dfd
=============== ======================== ======================================

The origin of each macro is its lower-left corner, and every position in this chapter is taken from it. The top
region takes the west end at full height, and the two tile rows run east from it on either side of the middle
channel. The north row is mirrored about the x axis, so that both rows face the middle channel with their north
pins (Floorplan, Tile rows).

Pins
----

Every signal pin of ``srf_engine`` is on M4 on the west edge, at least two M4 tracks (0.096 um) apart. No signal
pin lies on the other edges. The pins form three groups, and the pin placer keeps each group in the order given
below, from south to north. The middle of the edge is level with the middle channel, where the ``core_clk``
trunk leaves for the tile rows.

.. list-table::
   :header-rows: 1
   :widths: 14 52 34

   * - group
     - ports, south to north
     - span of the west edge
   * - fabric port
     - ``fabric_data[0]`` to ``fabric_data[127]``, ``fabric_valid``, ``fabric_ready``
     - from 12.5 um above the south edge to 14 um below the middle
   * - clocks, resets and test
     - ``scan_in[0]`` to ``scan_in[11]``, ``core_rst_n``, ``fab_clk``, ``core_clk``, ``fab_rst_n``, ``scan_en``,
       ``test_mode``, ``scan_out[0]`` to ``scan_out[11]``
     - within 12 um of the middle
   * - result port
     - ``result_ready``, ``result_valid``, ``result_data[0]`` to ``result_data[127]``
     - from 14 um above the middle to 12.5 um below the north edge

``force_tile`` is placed only inside ``srf_engine``, and its pins face its neighbours across the channels. The
west and east pins are on M4, in one band centred at three quarters of the tile height, one pin every four M4
tracks (0.192 um). Each west pin sits at exactly the offset of its east partner. The four north pins are on M5,
each in a gap between two pairs of supply straps. ``core_clk`` takes the gap nearest the centre of the edge,
``rst_n`` the gap west of it, and ``scan_en`` and ``test_mode`` the first and second gap east of it.

======================= ================================= ================================= ==================
pairs, north to south   west edge                         east edge                         bits
======================= ================================= ================================= ==================
row bus                 ``src_in``                        ``src_out``                       0 to 129
scan                    ``scan_in``                       ``scan_out``                      0 to 3
result feedthrough      ``res_out``                       ``res_in``                        0 to 63
result handshake        ``res_out_valid``                 ``res_in_valid``                  1
result handshake        ``res_out_ready``                 ``res_in_ready``                  1
======================= ================================= ================================= ==================

Within each group the pairs run from the lowest bit at the north end of the band, one slot lower for each bit.
The mirrored north row sees the band upside down, and the pairs stay matched because mirroring moves both edges
alike.

The exact position of every pin of both levels is given by the pin-order views
``build/views/srf_engine/srf_engine.pins.csv`` and ``build/views/force_tile/force_tile.pins.csv``, which
``make views`` writes with one row for each pin bit. The columns are pin, direction, side, layer, offset and
width. The offset is the centre of the pin along its edge in um, counted from the south end of a west or east edge
and from the west end of a north or south edge, and the width is the pin's extent along that edge.

Layers
------

================ ======================================= ========================== ==========================
level            signals                                 supply                     left to the level above
================ ======================================= ========================== ==========================
``force_tile``   M2 to M5, M1 inside the cells           M1 and M2 rails, M5        M6 to M9
                                                         straps (the supply pins)
``srf_engine``   M2 to M7, and only M6 and M7 over       M1, M2, M5, M6, M7, M8,    none for signals, M9
                 the tiles                               M9                         straps for the supply
================ ======================================= ========================== ==========================

M8 and M9 carry only supply at both levels. The chip must route no signal over ``srf_engine``, with the one
exception of the keep-out below M6.

Supply straps
-------------

========= =========== ======== ========== ============================================================
layer     direction   width    pitch      use
========= =========== ======== ========== ============================================================
M8        horizontal  1.6 um   8 um       whole die, joined to M7 below and to M9 above
M9        vertical    1.6 um   8 um       whole die, the supply pins ``VDD`` and ``VSS``
========= =========== ======== ========== ============================================================

The pitch is that of one net. VDD and VSS straps alternate, 4 um apart from centre to centre, with 2.4 um between
them. The vias between M8 and M9 are placed at a cut pitch of 0.114 um. Below M8 the grid continues on M7, M6 and
the rails, and the M6 straps join the tiles' M5 straps (Floorplan, Power grid). The abstract gives the position of
every strap.

The chip's grid must reach the M9 straps from above at the bump points below, or more densely. The die's bumps are
assumed to be a 16 um pad for each rail every 50 um in both directions, with the two rails staggered by half a
pitch. Each pad is modelled as the points where it lands on the M9 straps of its own net under it, at the pad's
centre and 6 um to either side along each strap, which gives two straps and six points for each pad.

======= ============================= ============== ============== ==============================
rail    pad centres                   pads           points         run
======= ============================= ============== ============== ==============================
VDD     (25 + 50 i, 25 + 50 j) um     95             570            floorplan of 5520dfd
VSS     (50 + 50 i, 50 + 50 j) um     72             432            floorplan of 5520dfd
======= ============================= ============== ============== ==============================

A pad is counted when it lies wholly on the die. If the chip's bump map lands elsewhere on the macro, the static
drop of the top must be run again with the chip's points.

Static drop
~~~~~~~~~~~

The limit is 3% of the supply on each rail, shared between the levels because their drops add. The sign-off
command measures each level at the typical corner, at the power of the workload below.

=============== ====== =============================================== ====================================
level           share  static drop                                     run
=============== ====== =============================================== ====================================
``force_tile``  0.5%   0.12% on VDD, 0.11% on VSS, from its own M5     sign-off, make signoff of 243ea58
                       pins
``srf_engine``  2.5%   1.04% on VDD, 1.12% on VSS, from the bump       sign-off, make signoff of 243ea58
                       points, estimate
=============== ====== =============================================== ====================================

The top's figure is an estimate, because it counts each SRAM at 4 mW and each tile at its own run's power through
the tile's abstract. On the release build of 2d3d10c, the runs of ``make power-corners`` read the drop at SS and FF:

=============== ======================== ========================
level           SS, VDD and VSS          FF, VDD and VSS
=============== ======================== ========================
``force_tile``  0.120% and 0.113%        0.132% and 0.124%
``srf_engine``  1.09% and 1.16%          1.14% and 1.22%
=============== ======================== ========================

Keep-out
--------

The keep-out is 30 x 30 um, centred on the south edge, from y = 0 to 30 um. On the floorplan of 5520dfd it
spans x = 463.224 to 493.224 um. The macro has no cell, no signal wire, no supply shape and no via on M1 to M5
inside it, and the chip may place its sensor and monitor there and wire them on those layers from the south. Only
M6 and above cross the keep-out: the top's signal wires on M6 and M7, and the supply straps on M6 to M9. The south
tile row breaks around the keep-out with a gap of about 40 um, and the row bus crosses the gap on M4 north of it.

Power
-----

Power is measured by the sign-off command on the final netlist with extracted parasitics, at the typical corner,
with the activity of the top-level testbench's clustered workload (``+test=workload``).

================= ================================ ==========================================
level             power at TT on the workload      run
================= ================================ ==========================================
``srf_engine``    235.6 mW, estimate               sign-off, make signoff of 243ea58
``force_tile``    15.07 mW                         sign-off, make signoff of 243ea58
================= ================================ ==========================================

The top's figure includes the twelve tiles at the power of the tile's own run and the six SRAMs at 4 mW each, the
figure that the specification sets for the power grid. It is therefore an estimate. On the release build of
2d3d10c, the runs of ``make power-corners`` read 12.74 mW at SS and 19.94 mW at FF for the tile, and 206.6 mW at SS and
298.3 mW at FF for the top, each tile instance counted at the tile's power at the same corner.

Clocks
------

=============== ========== ========== ====================================================================
clock           ``func``   ``shift``  distribution
=============== ========== ========== ====================================================================
``core_clk``    943 ps     10 ns      from the west edge along the middle channel to a root at the centroid
                                      of its sinks, with one tap for each tile column and one for the top
                                      region
``fab_clk``     1250 ps    10 ns      inside the fabric column of the top region only
=============== ========== ========== ====================================================================

The two clocks are asynchronous. Both levels are timed with 25 ps of setup and 8 ps of hold uncertainty on every
clock in both modes, with derates of 5% on cells and nets and 10% on the SRAMs, whose setup and hold checks take the
10% too (55 ps for the 50 ps of the view). That uncertainty is assumed to cover the jitter of the chip's clocks at
the pins. The skew limit is 100 ps over the compute domain, tiles
included.

========================================================== ======== ======== ====================================
skew of ``core_clk``                                       SS       FF       run
========================================================== ======== ======== ====================================
flat timing, every one of the 97,154 compute registers     64.8 ps  71.7 ps  project checks, make signoff of
                                                                             243ea58
top's final report, tiles at their clock window            69.6 ps  69.9 ps  final report, make signoff of
                                                                             243ea58
========================================================== ======== ======== ====================================

The root insertion delay of each clock, from its pin to the registers, is written for each corner by the
clock-latency fragment of the views (Hand-off views). The fragment gives the least and the greatest arrival as
``set_clock_latency`` and the mean over the registers in a comment. The port budgets below count from that mean.
In the views of the make signoff of 243ea58:

=============== ====== ================= ============ ============================================================
clock           corner registers         mean         least to greatest, the SRAMs' and tiles' pins included
=============== ====== ================= ============ ============================================================
``core_clk``    SS     8,900             728.7 ps     710.4 to 769.3 ps
``core_clk``    FF     8,900             512.1 ps     485.5 to 552.1 ps
``fab_clk``     SS     1,150             184.0 ps     165.8 to 193.9 ps
``fab_clk``     FF     1,150             122.4 ps     106.9 to 129.7 ps
=============== ====== ================= ============ ============================================================

The tiles' registers sit a further 238.4 to 285.9 ps at SS and 145.8 to 165.9 ps at FF behind the tiles'
``core_clk`` pins (Hand-off views). The top's final report in the make signoff of 243ea58 reads a ``fab_clk`` skew
of 33.4 ps at SS and 27.3 ps at FF, which no limit bounds.

Port budgets
------------

The fabric and result ports are constrained on ``fab_clk`` from the mean clock arrival at its registers, the port
registers among them, at each corner, as the constraints state. The sign-off command holds the port registers close
to that mean. An input must reach its pin no later than 500 ps after the ``fab_clk`` edge as it arrives at that
mean, and must not change before that edge. An output is valid at its pin 560 ps before the next edge at that same
point, and does not change before the edge. The chip must therefore time its registers on these paths against the
mean that the clock-latency fragment gives.

======================================================= ============ ============ ======= ====================
ports                                                   clock        max          min     modes
======================================================= ============ ============ ======= ====================
``fabric_valid``, ``fabric_data``, ``result_ready``     ``fab_clk``  500 ps in    0 ps    ``func``, ``shift``
``fabric_ready``, ``result_valid``, ``result_data``     ``fab_clk``  560 ps out   0 ps    ``func``, ``shift``
``scan_in[10:0]``, ``scan_out[10:0]``                   ``core_clk`` 2000 ps      0 ps    ``shift``
``scan_in[11]``, ``scan_out[11]``                       ``fab_clk``  2000 ps      0 ps    ``shift``
``core_rst_n``, ``fab_rst_n``                           none         943 ps       none    ``func``
======================================================= ============ ============ ======= ====================

In ``func`` the scan ports keep 200 ps in and out, and only their hold is checked there. Each reset input is
bounded by 943 ps to the first stage of its synchronizer, with no hold check, and both resets are held high in
``shift``. Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every output drives 5 fF.

Resets
------

``core_rst_n`` and ``fab_rst_n`` are asynchronous and active low, and each is synchronized inside its own domain.
Every flip-flop is reset synchronously, so both clocks must run while either reset is low. Each reset must be held
low for at least 16 cycles of its own clock. At power-up both are held low together, which is the sequence that
the testbench and the four-state reset check verify. The two resets may then be released in either order, each
once it has been held low that long. SRAM contents survive either reset. The behaviour below is specified in full
in the interface chapter (Interface, Resets) and implemented as the top chapter describes (Top level, Resets).

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - reset alone
     - ports
     - state
     - first access after it
   * - ``core_rst_n``
     - ``fabric_ready`` falls within four ``fab_clk`` cycles of the fall of ``core_rst_n``. A result word already
       offered stays valid and stable until taken. A word of a group in flight may still be offered for the first
       time up to four ``fab_clk`` cycles after the fall, and after that no word is offered until the compute
       domain and every tile have left reset.
     - Every beat accepted before the reset is lost with its packet, and every group in flight is lost. The
       configuration registers, the kernel tables and the tree size return to zero.
     - ``fabric_ready`` rises once the compute domain, every tile and both crossing FIFOs are ready. Beats are
       dropped until one with bit 127 set. Configuration, tree and particles must be sent again before any group.
   * - ``fab_rst_n``
     - ``fabric_ready`` and ``result_valid`` fall within four ``fab_clk`` cycles of the fall of ``fab_rst_n`` and
       stay low until it has risen and the compute domain has acknowledged the reset.
     - Configuration, tree and particles that arrived whole are kept. The rest of a cut packet is dropped, and a
       cut tree packet leaves the tree size at zero. Groups that arrived before the reset still run, but their
       results are discarded.
     - The first result word belongs to the first group whose packet arrives after the reset ends.

After either reset the first beat offered is taken at the first edge at which ``fabric_ready`` is high. The chip
must wait for ``fabric_ready`` and must not count cycles from the rise of a reset.

Scan
----

Both levels use full scan. In ``shift`` both clocks run at 10 ns (100 MHz), with ``scan_en`` and ``test_mode`` high
and both resets high. ``scan_en`` selects the scan input of every flip-flop and opens every clock gate.
``test_mode`` bypasses the reset synchronizers and the reset delay, so that the test equipment controls both resets
from the pins. In ``func`` both are low, and ``scan_out`` has no defined value.

================ ====================================== ============ ===================================================
chains           ports                                  clock        contents
================ ====================================== ============ ===================================================
0 to 3           ``scan_in[3:0]``, ``scan_out[3:0]``    ``core_clk`` north row, column 0 east through six tiles, back
                                                                     to the west edge on M6 and M7
4 to 7           ``scan_in[7:4]``, ``scan_out[7:4]``    ``core_clk`` south row, the same way
8 to 10          ``scan_in[10:8]``, ``scan_out[10:8]``  ``core_clk`` the top's compute-domain flip-flops
11               ``scan_in[11]``, ``scan_out[11]``      ``fab_clk``  the top's fabric-domain flip-flops
================ ====================================== ============ ===================================================

In the make signoff of 243ea58 the chains hold 98,298 flip-flops. Each tile has four chains of 1,838 or 1,839
flip-flops, 7,354 in all, so chains 0 to 7 hold 11,028 or 11,034 each, and chains 8 to 11 hold the other 10,050
together. The project's scan shift check traces every chain and gives its length (Project checks, Scan shift).
A tile chain starts at a rising-edge flip-flop and ends at a falling-edge one, so the next tile captures half a
shift period after the launch and no lockup latch is needed between tiles.

SRAM model
----------

The ``fakeram_256x128`` of the kit has a typical timing view only, and no layout. The SRAMs are therefore timed
with a 10% derate in place of 5%, on their delays and on their setup and hold checks, counted at 4 mW each for power and static drop, and taken as their LEF pins by
the layout checks. The following figures rest on that model and are estimates: the top's setup and hold on every
path into or out of an SRAM, the top's power and the top's static drop. The chip must time the SRAM paths again
with the production macro's views at SS and FF, replace the empty SRAM cells of the GDS with its layout, and run
its own drop analysis with its power.

Hand-off views
--------------

``make views`` writes the views of each level from its routed database into ``build/views/LEVEL/``, for example
``build/views/srf_engine/``.

=========================== ===================================================================================
view                        contents
=========================== ===================================================================================
GDS                         the routed layout, with the tile layouts merged at the top and the SRAM cells empty
abstract LEF                outline, signal pins, the supply straps as ``VDD`` and ``VSS`` pins, and routing
                            obstructions over the outline except at the pins, left open in the keep-out below M6
Liberty, SS and FF          timing model of the routed layout with its parasitics, one file for each corner
netlist                     every logic cell, without taps, fill or decap, for simulation and timing
netlist for LVS             every instance, physical cells included, with its supply connections
SPEF                        parasitics of the routed layout, one file, because the kit has one set of extraction
                            rules for every corner
SDC                         one file for each mode (``func``, ``shift``), as signed off
clock latency               one SDC fragment for each corner (SS, FF), with the insertion of every clock
pin order                   the pin-order view described under Pins
=========================== ===================================================================================

The timing models are written without the driving cell of the constraints, because the model would otherwise
count that cell into every arc. The chip times its own drivers up to the pins. The tile's models are the exception
for its clock: they take a 35 ps edge at ``core_clk`` at SS and 19 ps at FF, the edge that the top's column drivers
deliver, since the insertion inside the tile grows with that edge. Beside each tile model the tile's flow writes
its registers' clock window (``force_tile_ss.clock``, ``force_tile_ff.clock``): the least and the greatest late
clock arrival after the pin, 238.4 to 285.9 ps at SS and 145.8 to 165.9 ps at FF on the tile of the make signoff of
243ea58, against which the top balances its own registers.

The setup and hold arcs carry the level's derates (5% on cells and nets, 10% on the SRAMs) on the data path and
the clock insertion that they hold, so the chip must not derate them again. In the views of the make signoff of
243ea58 the derates moved the top's arcs by +9.8 to +40.0 ps (setup) and +12.6 to +56.2 ps (hold) at SS, and
+6.5 to +27.7 ps and +7.9 to +35.4 ps at FF. The clock-to-output arcs are delay arcs and carry no derate, so the
chip derates them with its own cells.

Layout checks
-------------

The kit has no sign-off decks, so the sign-off command's ``drc`` and ``lvs`` judge less than a foundry's decks
would.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - check
     - judges
     - does not judge
   * - ``drc``
     - The flow's KLayout deck, on a sample of the die's 10 um windows (461 of 2,304 in the make signoff of
       243ea58).
     - The windows outside the sample, and the rules that stock blocks break too (18 rules with 378,429 markers in
       the make signoff of 243ea58, counted and not judged).
   * - ``lvs``
     - Each cell's layout against its library's, the GDS's metal and vias traced to every pin with the supplies
       (opens, shorts, ports), and every n-well reaching a tap.
     - Devices, which are not extracted because the kit has no LVS deck, and the inside of the SRAMs, which are
       taken as their LEF pins.

The tile's layout passed the tile's own sign-off, and the top's GDS includes it. ASAP7 has no antenna rules,
so no antenna check runs. The chip's own DRC and LVS on the merged die, with the production SRAM layout, are the
checks that these do not replace.

Runs
----

``make signoff`` at 243ea58 built the layout of the current sources. At the start the build folder held the
build of 7a88216; the tile and the top up to its clock tree were up to date by content, and the make ran from the
top's global route on (``runs/signoff-243ea58.rst``).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - run
     - result
   * - ``signoff run signoff/force_tile.toml`` in the make signoff of 243ea58
     - SIGNOFF PASS force_tile, 26 passed; setup +3.5 ps at SS, hold +8.0 ps at FF
   * - ``signoff run signoff/srf_engine.toml`` in the make signoff of 243ea58
     - SIGNOFF PASS srf_engine, 29 passed (levels and goals among them); setup +31.2 ps at SS, hold +4.0 ps at FF
       (an SRAM write-data input) and +18.5 ps at SS, worst data slew 268.8 ps at SS, slowest register clock
       edge 51.5 ps at TT
   * - ``make checks``, flat timing of both levels, in the same run
     - worst setup +8.1 ps at SS; worst hold +4.0 ps at FF and +18.5 ps at SS, in ``func`` and ``shift``
   * - ``make checks``, skew, scan shift, SLVT share, utilization, channels, and every bad input
     - every check passes, and every bad input fails as it must
   * - ``make views``, ``make check-model_ports``, ``make check-model_ports-bad`` on the same build
     - every view written; every arc within 2 ps with the derates on both sides; the model with a setup arc shifted by 50 ps fails on its two arcs, and the top's slow model as written without the derates fails on all 550 check arcs
   * - the release build of 2d3d10c, both levels from an empty folder, ``make release`` on it
     - SIGNOFF PASS force_tile (27 passed) and SIGNOFF PASS srf_engine (30 passed) with ``--release``; the tile the
       same as at 243ea58, the top's ECO stage different, setup +38.8 ps at SS and hold +3.7 ps at FF;
       ``runs/release-2d3d10c.rst``
   * - ``make checks``, ``make checks-bad``, ``make views`` and ``make check-model_ports`` on the release build of
       2d3d10c
     - every check passes and every bad input fails; flat setup +8.9 ps at SS, flat hold +3.7 ps at FF, skew 61.6 / 71.7 ps; every model arc
       within 2 ps (tile 2.0 / 1.0 ps, top 1.3 / 0.8 ps at SS / FF)
   * - the runs of ``make power-corners`` on the release build of 2d3d10c
     - power and static drop at SS and FF at both levels, every check passed (Static drop, Power)
   * - the make signoff of 7a88216, the first layout with the fabric-reset repair
     - SIGNOFF FAIL srf_engine on hold at the column-0 tiles' scan inputs and from ``scan_en`` in ``shift``, and on
       one register's clock edge; ``runs/signoff-7a88216.rst``
   * - release 1.0, the make signoff of 0494b84 and ``make release`` at f7e9f8a, before the changes of d1664d6
     - SIGNOFF PASS at both levels (27 and 30 passed with ``--release``); ``runs/signoff-0494b84.rst``

The following were not run:

- a skew figure for ``fab_clk`` in flat timing, which the project's skew check does not cover (the top's final
  report gives one),
- the capture cycle of scan and any test pattern, because only ``func`` and ``shift`` are constrained,
- DRC outside the sampled windows and against the rules that stock blocks break, and LVS at device level,
- any check with the production SRAM's layout or its SS and FF models.
