Tile constraints
================

``force_tile`` is constrained as a hardened partition in two modes, each in its own file. The functional mode is
in ``constraints/force_tile.func.sdc`` and the shift mode in ``constraints/force_tile.shift.sdc``. The flow and
sign-off read the same files. Times are in ps and capacitances in fF.

Clocks and modes
----------------

===== ============== ========= ============ ============ =====================
mode  clock          period    setup margin hold margin  held by case analysis
===== ============== ========= ============ ============ =====================
func  ``core_clk``   943 ps    25 ps        8 ps         ``scan_en`` 0
shift ``core_clk``   10,000 ps 25 ps        8 ps         scan flops' SE at 1
===== ============== ========= ============ ============ =====================

Cell and net delays are derated by 5% in both directions (0.95 early, 1.05 late). The clock is ideal until the
clock tree is built. From then on the flow sets ``clock_tree_built`` and reads the constraints again, which makes
the clock propagated and moves every port budget onto the register nearest the mean clock arrival
(``at_mean_arrival``), as sign-off reads them.

The case analysis is the only exception. In functional mode it holds ``scan_en`` at 0, which fixes the scan
multiplexer of every flip-flop and the test enable of every clock gate. In shift mode every flip-flop takes its
scan input and every clock gate is open. There the case analysis holds only the SE pins of the scan flip-flops at
1 and leaves the clock gates' test enable free, because OpenSTA passes no clock through a clock gate whose test
enable is held at 1. Held at the port, 6,555 of the tile's 7,354 registers had no clock in a shift session on the
routed tile of the release build of c5c5366. With the test enable free, the gated clocks are timed as passing,
as they do in shift, and the gates' enable checks are timed too. ``test_mode`` reaches no logic in the tile, so it
is not held in either mode.

Channel hop
-----------

Every output of the tile goes to a neighbour and every input except the north pins comes from one. The sending
tile launches each of these signals from a register on the falling edge of ``core_clk``, and the receiving tile
captures it on the next rising edge, so a hop has half a period, 471.5 ps. That half period is shared as follows.

====================================================== ======== =========================================
share                                                  setup    note
====================================================== ======== =========================================
setup uncertainty                                      25 ps    counted once on the path
clock skew between the two tiles                       100 ps   the specification's limit for the domain
sending tile, clock pin of the register to the pin     150 ps   clock to output, port buffer, wire
channel, pin to pin                                    46 ps    about 4 um of M4, repeaters only
receiving tile, pin to the register, setup included    150 ps   port buffer, wire, setup
not assigned                                           0.5 ps
====================================================== ======== =========================================

The receiving tile's 150 ps hold the port buffer, the wire to the register and its setup time, and leave no room for
logic. Every input from a neighbour therefore goes straight into a register, with no gate in front of it but an
enable that the frame phase drives (Force tile, Frame and Result path).

Each tile is timed alone, so the rest of the hop becomes its port delay. An input delay is the sending tile's
share, the channel and the skew (150 + 46 + 100 = 296 ps), counted from the falling edge. An output delay is the
channel, the skew and the receiving tile's share (46 + 100 + 150 = 296 ps), counted to the rising edge. With the
25 ps uncertainty, which the tile's own timing also applies, each side keeps 471.5 - 296 - 25 = 150.5 ps.

For hold the data leaves on the falling edge and is held against the rising edge before it, so the hop starts
with half a period of margin. The minimum port delays count the skew alone, with no delay in the neighbour or the
channel, which gives -100 ps for inputs and outputs. Even then 471.5 - 100 - 8 = 363.5 ps of margin remain before
any cell delay, so the channels need no hold buffers.

=================================================================================== ===== ======= ======= =====
ports                                                                               edge  max     min     mode
=================================================================================== ===== ======= ======= =====
``src_in``, ``res_in``, ``res_in_valid``, ``res_out_ready``, ``scan_in``            fall  296 ps  -100 ps func
``src_out``, ``res_out``, ``res_out_valid``, ``res_in_ready``, ``scan_out``         rise  296 ps  -100 ps func
``rst_n``, ``test_mode``                                                            fall  196 ps  -100 ps both
``src_in``, ``res_in``, ``res_in_valid``, ``res_out_ready``, ``scan_in``            fall  2560 ps -100 ps shift
every output                                                                        rise  2560 ps -100 ps shift
=================================================================================== ===== ======= ======= =====

``scan_out`` follows the same rule because each chain ends at a falling-edge flip-flop and starts at a
rising-edge one. The next tile's first scan flip-flop therefore captures half a shift period after the launch,
and the chain crosses the channel without a lockup latch.

Reset
-----

``rst_n`` comes from the column's reset register in the middle channel, which the top launches on the falling
edge of ``core_clk`` like every other signal that enters a tile (``srf_reset_column``). The tiles therefore still
see the reset at the next rising edge, in the same cycle as the row feed. The top keeps 96 ps for that register's
clock to output and the wire to the tile's north pin, and with the 100 ps skew the input delay is 196 ps after the
falling edge. The minimum delay counts the skew alone, -100 ps. ``test_mode`` comes from the top the same way and
takes the same budget, although it reaches no logic in the tile. Both keep these budgets in shift mode.

The frame counter, the live bits of the bus and the registered copy of the reset take ``rst_n`` at the next rising
edge, so they keep 471.5 - 196 - 25 = 250.5 ps. The falling-edge launch registers of ``src_out`` also take
``rst_n``, so that nothing is launched at a falling edge after ``rst_n`` has fallen, and they keep a whole period less
the input delay and the uncertainty, 943 - 196 - 25 = 722 ps. An earlier budget from the rising edge left these
launch registers only 146.5 ps, and the placed tile missed it by about 100 ps (run record force_tile: placement with
plain input captures), which is why the column register moved to the falling edge.

Shift mode
----------

The shift clock runs at 10 ns, so the half period is 5,000 ps. With the same uncertainty, skew and channel, each
tile's share is (5000 - 25 - 100 - 46) / 2 = 2414.5 ps, and every port delay toward a neighbour is
2414.5 + 46 + 100, rounded to 2560 ps. The minimum delays are those of the functional mode.

Port environment
----------------

Every input, the clock included, is driven by a ``BUFx4_ASAP7_75t_L``. Every output drives 2 fF: 4 um of M4 at
about 0.19 fF/um and the 0.53 fF input of the neighbour's port buffer (``BUFx2_ASAP7_75t_L``), rounded up. The flow
puts a buffer on every switching port (``buffer_ports``), so a neighbour sees one buffer at each pin. Sign-off holds
the constraints to the same budgets and environment, which ``signoff/force_tile.ports.toml`` lists. A timing model
of the tile must be written without any driving cell or load. ``write_timing_model`` counts an input's driving
cell into that input's arcs and the clock's into every arc, and it adds the output load to tables that already
span the load. Written with them, the models made input hold at the top up to 7.6 ps better at SS than the tile's
own timing of its routed netlist.

Margins for the top
-------------------

Hold inside the tile reads 4 to 6 ps worse in a flat run of the top than in the tile alone. The tile's hold repair
therefore keeps 5 ps of hold slack above zero at every corner, so that the top is not left with hold paths
inside the tile.
