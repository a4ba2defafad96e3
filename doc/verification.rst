Verification
============

Two self-checking testbenches verify the RTL against the Interface chapter: ``tb/srf_engine_tb.sv`` drives the
whole engine through its fabric and result ports, and ``tb/force_tile_tb.sv`` drives one ``force_tile`` as both
of its neighbours. Both were written from the Interface chapter alone and read their stimulus and expected results
from the cases that ``make model`` writes into ``tests/cases/``. A run is chosen with ``+test=NAME``. The core
clock period is taken from ``+period_ns`` (0.943 ns when it is absent). Every run ends with the line
``BENCH PASS`` or ``BENCH FAIL``. On a failure the bench prints the reason and the time, then ``BENCH FAIL``, and
raises ``$error`` with the same reason. Neither bench writes files, uses DPI or refers to signals inside the design.

Top-level testbench
-------------------

``fab_clk`` runs at 1.25 ns and starts 0.317 ns after ``core_clk`` (``+fab_phase_ns``). The two periods are not
related, so the phase between the clocks moves through every value during a run. Every port is sampled 50 ps
before each rising edge of ``fab_clk``, which is what the receiving register captures, and the bench drives its
inputs at the falling edge. ``scan_en``, ``test_mode`` and ``scan_in`` are held low.

At power-up both resets are held low for 40 ``fab_clk`` cycles. Outputs are judged from the 20th rising edge on,
so no output is judged before the reset has acted from any start state. The driver offers the first beat from that
edge on, so the first beat is taken in the first cycle in which ``fabric_ready`` is high.

The driver sends the beats of ``fabric.hex`` in order and holds each beat until it is taken. Runs with idle gaps
drive random data on ``fabric_data`` while ``fabric_valid`` is low. The monitor expects the groups in the order in
which their last beats were taken. For a group of N i-particles it collects the words up to the marker, checks the
marker against the one in ``expected.hex``, checks that exactly 3N force beats came before it, sorts them and
compares them with the group's sorted words, bit for bit. A failure names the group, the number of words that
differ and the first of them with its expected value. A result word that arrives with no group outstanding, a
force beat beyond the group's 3N, a kind other than 1 or 2, or a reserved bit that is set, fails the run. At a
fabric reset the monitor forgets the groups outstanding, but a word taken in the first four edges after
``fab_rst_n`` falls is accepted when it is one of the expected words of those groups, because the port may still
offer words until then (Interface, Resets).

Port checks
~~~~~~~~~~~

The bench checks at every rising edge of ``fab_clk`` from the 20th:

=============================================================== =====================================================
check                                                           applies
=============================================================== =====================================================
``result_data`` is zero while ``result_valid`` is low           always
no output is X or Z                                             always
an offered result word stays valid and unchanged until taken    unless ``fab_rst_n`` was low in between
``fabric_ready`` is low                                         from the fifth edge after ``core_rst_n`` falls to the
                                                                first edge after it rises
``fabric_ready`` and ``result_valid`` are low                   from the fifth edge after ``fab_rst_n`` falls to the
                                                                first edge after it rises
``fabric_ready`` and ``result_valid`` are low                   in ``reset_order``, at every edge at which one reset
                                                                has risen and the other is still low
=============================================================== =====================================================

A nonzero ``result_data`` during a fabric reset is reported with the number of edges since ``fab_rst_n`` fell.
``scan_out`` is judged for X and Z only: the RTL ties it low, and once the chains are stitched it has no defined
value in functional mode (Interface), so a value check would fail every run on the final netlist.

A watchdog fails the run when neither port transfers for 20,000 ``fab_clk`` cycles while beats remain to be sent or
groups remain outstanding, counting only cycles in which ``result_ready`` is high and neither reset is asserted. A
run also fails after 400 us of simulated time (``+limit_us``). After the last group the bench keeps
``result_ready`` high for 600 cycles, and any word in that time fails the run.

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 10 58 14

   * - run
     - case
     - stimulus and checks
     - covers
   * - ``+test=smoke``
     - smoke
     - the case at full rate, ``result_ready`` high; nothing may precede the first group's words
     - R2, R6
   * - ``+test=workload``
     - workload
     - the clustered workload at full rate, ``result_ready`` always high; prints the throughput figures below and gives the activity for power
     - R2, R7, R10, throughput
   * - ``+test=reset_core``
     - partial
     - ``core_rst_n`` alone for 26 ``fab_clk`` cycles, first in the middle of the 1,001-beat particle packet, then while a group's words leave, with one word held against ``result_ready`` low; the held word must be taken unchanged and no other word may follow; after each reset the next beat is offered throughout the reset, two beats without bit 127 lead the second restart, one group sent before any configuration must return zero force, and the whole case sent again must complete
     - R8, R9, C3
   * - ``+test=reset_fab``
     - partial
     - ``fab_rst_n`` alone for 20 cycles, cutting group 2 four beats before its end while groups 0 and 1 still compute; then the last group (40 i-particles) and groups 2 and 3 without the tree or particles; only these groups may return words. Then ``fab_rst_n`` again after group 0's first word, with ``result_ready`` held low for 200 cycles so that the result FIFO is full and backs up; only group 2, sent after it, may return words. Then four resets of 16 cycles while the words of groups 3 to 6 leave one a cycle with ``result_ready`` high, after 1, 41, 81 and 121 words of the group, falling 0, 144, 288 and 431 ps after a falling edge of ``fab_clk``; ``result_data`` must be zero at every edge at which ``result_valid`` is low, and the group sent after each reset must complete
     - R8, C2, result port at a fabric reset
   * - ``+test=reset_tree``
     - wrap
     - the configuration, tree, particles and group 0, then five times a full group followed by the tree packet's header alone, which waits in the decoder while the group computes; ``fab_rst_n`` falls 1 to 5 ``fab_clk`` cycles after the header is taken, 0 to 460 ps after a falling edge, and is held for 16 cycles. The next two groups (6 to 48 i-particles) must each return 3N beats of zero force and their marker, and a group sent after the whole tree packet must return the case's forces; ``result_ready`` high
     - R8, tree size at a fabric reset
   * - ``+test=backpressure``
     - wrap
     - ``result_ready`` low for 1,000 to 4,000 cycles, high for 20 to 300, or random, in random turns; 5% idle gaps on the fabric port
     - result port handshake
   * - ``+test=reconfig``
     - reconfig
     - the case with 20% idle gaps and ``result_ready`` high 80% of the time, two beats without bit 127 before the first header, and a packet of a reserved type and writes to unused top addresses after the first group; the case ends with the deciding thresholds, the cancelling table and the clamp thresholds below
     - packet rules, walk thresholds, FP24 add
   * - ``+test=capacity``
     - capacity
     - 256 nodes, 1,024 particles and the largest leaf; 10% gaps, 90% ready
     - limits
   * - ``+test=partial``
     - partial
     - 1,000 particles, with a group of four right behind the first full group, so the last group holds 40; 10% gaps, 90% ready
     - R4, C1
   * - ``+test=reset_order``
     - empty
     - both resets low for 40 cycles, ``core_rst_n`` released first and ``fab_rst_n`` 400 cycles later, then the case; then both low again for 40 cycles, ``fab_rst_n`` released first and ``core_rst_n`` 400 cycles later, then the case again. Between the releases the first beat is offered at every edge and ``result_ready`` is high, and neither port may transfer. The beat must be taken at the first edge at which ``fabric_ready`` is high, and both passes must return every word of the case, which holds a group that accepts no source between two that do; 10% gaps, 90% ready after the releases
     - reset order, walk
   * - ``+test=wrap``
     - wrap
     - particles and groups across the box edges; 10% gaps, 90% ready
     - minimum image
   * - ``+test=bigleaf``
     - bigleaf
     - a group ending on a large leaf, then a particle packet and a group, at full rate
     - R3, R5

``+case``, ``+gaps``, ``+ready`` and ``+seed`` change the case, the idle-gap percentage, the ready percentage and
the seed of the bench's own random sequence. ``+test=empty`` runs the ``empty`` case once after the ordinary
power-up. Sign-off runs ``reset_order`` in its place, because it allows a bench at most twelve runs.

The ``reconfig`` case ends with three configurations. In the first two, which each make every register or adder
path change a result, the group holds 48 i-particles at one position, so that every tile computes the same pairs.

- Deciding thresholds. The group sits in the deepest leaf of a 500-particle tree. At each level the walk opens
  the node on the way to that leaf and about a third of the others, emits a third and skips a third, and the tile
  table reaches r\ :sup:`2` = 0.5 (S = -1), past every skipped node. ``make model`` checks that each skip and emit
  threshold of levels 1 to 7 changes the group's words when it takes the value of any register whose address
  differs from its own in one bit.
- Cancelling table. Every segment holds the factor 1 - 2048 u, which crosses zero in the middle of segment 0.
  The 60 sources lie at r\ :sup:`2` = 2\ :sup:`-11` (1 - k 2\ :sup:`-16`) and 2\ :sup:`-11` (1 + k
  2\ :sup:`-15`) for k = 2\ :sup:`i` and 3 x 2\ :sup:`i`, so the factor takes every binary order from
  2\ :sup:`-1` to 2\ :sup:`-16` on both sides of zero, and the adder's near path normalizes by every count. F is
  50, so each factor's last bit reaches the accumulator.
- Clamp thresholds. A group of 48 consecutive particles of a 400-particle tree, whose box has extent on every axis,
  and the tile table of the deciding thresholds. The emit threshold of level 1 and the skip threshold of level 2
  each equal the distance measure Q of a node whose center of mass lies strictly inside the box on exactly one
  axis, and every other threshold is 2\ :sup:`32` - 1. Both nodes sit on their thresholds and are opened. ``make
  model`` checks that lowering either threshold by one changes the group's words, and that a walk in which an axis
  inside the box adds one step to Q, so that the first node is emitted and the second skipped, changes them too.

Throughput window
~~~~~~~~~~~~~~~~~

The window of the ``workload`` run opens at the rising edge of ``fab_clk`` at which the first group header beat is
taken and closes at the edge at which the last result word is taken. Its length is counted in rising edges of
``core_clk``. The run prints ``FIGURE sustained_pct``, the useful interactions of the case (``interactions`` in
``summary.txt``) over the built peak of 12 interactions per core cycle across the window. ``FIGURE step_pct`` is the same over the
whole step, from the first beat taken. ``FIGURE cycles`` is the window length, and ``FIGURE window_start_ns`` and
``FIGURE window_end_ns`` bound the window for the power analysis.

Tile testbench
--------------

The bench acts as the west neighbour on ``src_in``, ``res_out`` and ``res_out_ready``, and as the east neighbour on
``src_out``, ``res_in``, ``res_in_valid`` and ``res_in_ready``. It launches its signals at the falling edge of
``core_clk`` and samples the tile's outputs 50 ps before each rising edge. ``rst_n`` changes a quarter period
after a rising edge, so that no falling-edge register of the tile races it. In the ``reset_falling`` run it changes
196 ps after a falling edge instead, the latest that the column's reset register may deliver it (Tile constraints,
Reset). The bench keeps its own copy of the frame counter, which holds phase 3 while ``rst_n`` is sampled low.
``rst_n`` is low for the first nine rising edges, eight in ``reset_falling``.

Items from ``items.hex`` are launched in order. Sources, marks and configuration items go in phase 3 and loads in
phases 0 to 2. A load after a start or clear mark waits until the mark has left the tile, and an end mark waits
until every result of the end mark before it has come back. At every rising edge the bench checks ``src_out``
against the item due: a source-lane item exactly four edges after it was captured, and a load with a nonzero hop
count at the next edge, or two edges later if it arrived in phase 3, with its hop count less one. At every other
edge ``src_out`` must be zero, so a load with hop count zero must not leave.

Every rising edge at which ``res_out_valid`` is high takes a beat, and ``res_out`` must be zero otherwise. Beats
sent from the east are counted as a multiset and must each come out once, in any order. The tile's own beats are
collected per end mark, sorted and compared with the block of ``expected.hex``, and a beat before its end mark
fails the run. A beat captured at any edge after the one at which ``res_out_ready`` was first sampled low fails
the run. As the east neighbour, the bench still launches one beat after the first rising edge at which it samples
``res_in_ready`` low (``+east_lead``, default 1). That is one more than the sender's rule allows, and within the
three beats that the receiver's rule keeps free. No output may be X or Z; the value of ``scan_out`` is not judged,
for the reason given for the top. A watchdog fails the run after 4,000 cycles without progress while ``res_out_ready`` is high.

A case can reset the tile in mid-traffic. Each line of its ``resets.txt`` (``ITEM WAIT HOLD LOAD``) holds item
``ITEM`` back until every result of the end marks sent has come back, no beat from the east is outstanding and
``WAIT`` edges have passed since the last launch, then holds ``rst_n`` low for ``HOLD`` rising edges. With
``LOAD`` set to 1, the reset starts in phase 2 together with a load for another tile, which arrives in phase 3, the
last phase before ``rst_n`` is sampled low. The items in the tile, that load included, are lost. The model runs the
items after each reset on a tile fresh from reset, so every register is zero, the slots are empty and no group is
recorded. The file must exist, and it is empty for a case without resets.

At every edge at which ``rst_n`` is sampled low, ``src_out``, ``res_out`` and ``res_out_valid`` must be zero,
except at the first edge of a reset. There ``src_out`` may instead hold the item due at that edge, and ``res_out``
a valid beat that is in flight: one from the east not yet returned, or one of the tile's own beats still due for
the end mark in progress. Everything in the tile is then lost. No item that was due is expected afterwards, the
beats from the east are no longer expected, and each own beat taken before the reset must be one of its end
mark's results.

The ``tile_table`` case loads four kernel tables with random entries, each followed by a group whose sources
visit every segment twelve times. The second table flips the sign and fraction of every entry of the first and
swaps its exponent within the pair it was drawn from (127 and 128 for values, 137 and 138 for slopes), and the
fourth does the same for the third (107 and 108, 117 and 118). So every bit of every entry is zero in one table and
one in another, and slope times offset is about as large as the value. ``make model`` checks that every bit of
every entry changes the group's forces at both of its values. Each group also has 48 sources whose separation on
one axis has a square exactly on a rounding midpoint (significands 0x8080, 0x9a80, 0xa580 and 0xb480), and 71
sources at one separation with masses from 2\ :sup:`-50` to 2\ :sup:`20`, so the terms cross every range of the
fixed-point conversion, from vanishing to saturated. A fifth group uses the cancelling table of the ``reconfig``
case.

.. list-table::
   :header-rows: 1
   :widths: 20 10 56 14

   * - run
     - case
     - stimulus and checks
     - covers
   * - ``+test=tile_basic``
     - tile_basic
     - configuration and an end mark that finds no group and returns nothing, then groups of four, two, four and one i-particles, each with loads, start mark, sources and end mark; the start mark of each smaller group follows the end mark before it by one frame (items 107 and 110, 154 and 156), and the larger group's words must carry their own indices and sequence number
     - R6, C1
   * - ``+test=tile_r1``
     - tile_r1
     - an end mark and a kernel-table write right behind a source, then a group that uses the new table. Then three resets, each followed at once by the next item: one while a group's pairs are in the pipeline and a load for another tile has just arrived, after which an end mark returns nothing, a source before any start mark adds to nothing, and a table written without its slopes must read zero slopes in every segment; one while a group is recorded and the pipeline is idle, after which an end mark returns nothing, a group before any configuration returns zero force and a table written without its values must read zero values; and one an edge after a source has arrived, which must not leave
     - R1, R5, reset
   * - ``+test=hop``
     - tile_basic
     - loads for other tiles with hop counts 1 to 7 beside every load and between items, arriving in phases 1, 2 and 3; loads into the slots that the second group leaves empty, then a clear mark
     - hop rules
   * - ``+test=feedthrough``
     - tile_table
     - 300 random beats from the east, 40% of cycles
     - feedthrough, kernel table, FP24 rounding
   * - ``+test=backpressure``
     - tile_basic
     - ``res_out_ready`` low for 20 to 400 cycles, high for 5 to 80, or random; 600 beats from the east at every allowed cycle; 10% idle launch slots
     - skid rule
   * - ``+test=reset_falling``
     - tile_basic
     - ``rst_n`` moves 196 ps after a falling edge, and 1,200 beats from the east arrive in 40% of cycles. Two resets cut the case, each after the first falling edge at which the tile launches an item on ``src_out`` and a beat on ``res_out`` while its own beats of an end mark are leaving and a beat from the east is inside: one of three edges during the first group's results, one of a single edge during the third group's. The first edge of each reset may show only the item due or a beat in flight, and the second and third edges, and the edge after the single-edge reset, nothing. After each reset the case starts again from its first item, and the third pass must return every result of the case
     - reset at the first edge

Running the benches
-------------------

Both benches are built with ``verilator --binary --timing`` and run from the repository root, for example::

    verilator --binary --timing -Wno-fatal -j 3 --top-module srf_engine_tb \
        tb/models/ICGx1_ASAP7_75t_L.sv build/tb/fakeram_256x128.v rtl/*.sv tb/srf_engine_tb.sv -Mdir build/tb/obj_top
    build/tb/obj_top/Vsrf_engine_tb +test=workload +period_ns=0.943

``tb/models/ICGx1_ASAP7_75t_L.sv`` is a behavioural model of the clock gate cell, because the kit's Verilog has
only the other threshold flavour, written with a primitive that Verilator does not read. The SRAM model is the
kit's ``fakeram_256x128.v`` with its write changed to replace the word rather than OR into it, built under
``build/tb/``. Sign-off uses its own models of both.

Mutants
-------

The sign-off mutant runs (``signoff run signoff/NAME.toml --only mutants,coverage -j 3``) draw 30 mutants over
all modules and 20 in control logic at each level. Each survivor of an earlier draw that a legal input can reach got
a test, named below. The other survivors cannot change an output under legal inputs.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - survivor
     - run
     - reason
   * - ``tile_slots.sv:58``, reset value of ``active_valid`` bit 1
     - tile
     - A valid bit set by reset only lets pairs before the first start mark add to an accumulator, which that start
       mark clears, and an end mark reports only the slots that a start mark recorded.
   * - ``fp24_multiply.sv:80``, ``~a_significand[15]`` stuck at 0 (slope times offset)
     - top
     - Only a slope word with a zero exponent lacks the hidden bit. The mutated product then differs only for an
       offset of 2 or more, and the offset is below 1, because r\ :sup:`2` is at most 3/4.
   * - ``tile_kernel_table.sv:31``, ``rst_n`` stuck at 1 in bit 14 of ``value_entry``
     - top
     - Reset then leaves fraction bit 14 of a value from the write data, but clears the exponent, and the factor
       adder reads a word with a zero exponent as zero.
   * - ``srf_async_fifo.sv:106``, ``write_clear`` stuck at 0 (result FIFO full flag)
     - top, earlier draw
     - The full flag is wrong only in the cycle after the first cycle of a clear, and every clear lasts at least
       three cycles, in which the write side does not run.
   * - ``srf_packet_decoder.sv:218``, ``header_seen`` stuck at 1 for ``group_size``
     - top
     - ``group_size`` is read only at the commit of a group, which is reached only through a taken group header that
       loads it again.
   * - ``tile_slots.sv:44``, ``load_write`` stuck at 1 for ``shadow_valid``
     - top, earlier draw
     - The shadow clock runs without a load, start or clear mark only while ``scan_en`` is high.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - survivor of an earlier draw
     - caught by
     - stimulus
   * - ``fp24_square.sv:70``, carry-save bit 6 of the z square
     - ``tile_r1``, ``feedthrough``
     - squares exactly on a rounding midpoint
   * - ``tile_kernel_table.sv:34``, ``values[418]`` stuck at 1
     - ``feedthrough``
     - every bit of every table entry at both values
   * - ``fp24_to_fixed.sv:22``, exponent bit 7 of the zero test
     - ``feedthrough``
     - terms of every binary order
   * - ``tile_kernel_table.sv:36``, ``value_write`` stuck at 1
     - ``tile_basic``
     - a table written in full, then pairs in the segment it corrupts
   * - ``tile_kernel_table.sv:39``, ``!rst_n`` stuck at 0 and at 1
     - ``tile_r1``
     - a table written after a reset without its slopes
   * - ``force_tile.sv:137``, ``reset_n`` stuck at 1 in the pipeline gate
     - ``tile_r1``
     - a reset while a group is recorded and the pipeline is idle, then an end mark
   * - ``tile_bus.sv:95``, ``source_valid`` stuck at 1
     - ``tile_r1``
     - a reset an edge after a source arrives
   * - ``tile_bus.sv:85``, load capture phase inverted
     - ``tile_r1``
     - a load that arrives in the phase before a reset
   * - ``fp24_leading_zeros.sv:13``, near-path count
     - ``reconfig``
     - the cancelling table
   * - ``srf_config_registers.sv:23``, address bit 0 of register 5
     - ``reconfig``
     - the deciding thresholds
   * - ``srf_walk_box.sv:62``, an axis inside the group box clamped to one step instead of none (a one-line fault
       outside the draws)
     - ``reconfig``
     - the clamp thresholds

Proofs of the survivors
~~~~~~~~~~~~~~~~~~~~~~~

``make mutant-proofs`` proves with SymbiYosys the reasons for the top's three survivors and for ``tile_slots.sv:44``,
which the mutants check sets aside because it shows only with ``scan_en`` high. Each miter in
``tests/cases/formal/`` holds a module of ``rtl/`` beside its mutated copy, which a patch in the same folder makes under
``build/formal/mutants/``, and the clock-gate cell is the bench's model. The miters of the table, the decoder and the
slots start both copies from one arbitrary state, so these proofs do not depend on a reset. Every ``.sby`` file
has a ``proof`` task, which must pass, and a ``bad`` task, which must fail with a counterexample, to show that the
proof can see a difference. A task that ends undecided, with an error or after ``FORMAL_TIMEOUT`` (600 s) fails the
target, which prints one line for each task. CI runs it.

.. list-table::
   :header-rows: 1
   :widths: 20 18 44 18

   * - survivor
     - file
     - proof
     - ``bad`` task
   * - ``fp24_multiply.sv:80``
     - ``offset_range``
     - In ``tile_pipeline``, the biased exponents of r\ :sup:`2` and of the offset are at most 126 in every cycle
       from the 11th on. The run is bounded at 13 cycles from any state, which covers every state, because after 11
       cycles stages 1 to 11 hold only values formed from the inputs and the span register.
     - limit 125
   * -
     - ``slope_offset_miter``
     - The real and mutated slope multiplies, wired as in the pipeline, give equal products for every slope and
       every offset with a biased exponent up to 127 (PDR).
     - limit 128
   * - ``tile_kernel_table.sv:31``
     - ``kernel_table_miter``
     - Every slope entry matches, and every value entry matches or has a zero exponent in both copies and differs
       in fraction bit 14 alone, as do both read ports (k-induction).
     - exponent bit 0 leaks instead
   * -
     - ``kernel_value_add``
     - The factor adder gives the same sum for every fraction of a value word with a zero exponent (PDR).
     - exponent 1
   * - ``srf_packet_decoder.sv:218``
     - ``packet_decoder_miter``
     - Every other output matches in every cycle, and ``descriptor_size`` matches with every ``descriptor_push``,
       the only time the result capture reads it. ``group_size`` matches from a group header to its commit
       (k-induction).
     - ``descriptor_size`` compared in every cycle
   * - ``tile_slots.sv:44``
     - ``tile_slots_miter``
     - Every output matches while ``scan_en`` is low (k-induction).
     - ``scan_en`` high

Results
-------

``signoff run signoff/force_tile.toml --only design,bench,coverage,mutants -j 2`` passes every run of the tile,
and ``signoff run signoff/srf_engine.toml --only design,bench,coverage,mutants -j 2`` every run of the top.
Verilator 5.046 reports these times for the single runs (``walltime`` in each run's log of a run with ``--only
design,bench -j 2``, so with two runs at a time; the top's of dbe8cb6, the tile's of an earlier run on the same
tile bench):

=========================== ========= ========
run                         result    seconds
=========================== ========= ========
top ``smoke``               pass      0.032
top ``workload``            pass      1.623
top ``reset_core``          pass      1.650
top ``reset_fab``           pass      1.095
top ``backpressure``        pass      0.465
top ``reconfig``            pass      0.648
top ``capacity``            pass      0.659
top ``partial``             pass      1.507
top ``reset_order``         pass      0.187
top ``wrap``                pass      0.213
top ``bigleaf``             pass      0.086
top ``reset_tree``          pass      0.453
tile ``tile_basic``         pass      0.004
tile ``tile_r1``            pass      0.018
tile ``hop``                pass      0.003
tile ``feedthrough``        pass      0.049
tile ``backpressure``       pass      0.010
tile ``reset_falling``      pass      0.011
=========================== ========= ========

The 12 top runs take 8.6 s together. The ``workload`` run measured a window of 53,787 core cycles for 622,544
interactions::

    FIGURE sustained_pct 96.5
    FIGURE step_pct 92.5

In ``reset_falling`` the tile showed the item due on ``src_out`` and a valid beat on ``res_out`` at the first edge of
both resets, and nothing at the later edges. In ``reset_order`` the first beat was taken 11 ``fab_clk`` edges after
``fab_rst_n`` rose when ``core_rst_n`` was released first, and 20 edges after ``core_rst_n`` rose when ``fab_rst_n``
was released first.

The tile's mutant run took 2 min 12 s and the top's, at dbe8cb6 and beside a CI run, 22 min 24 s, both with ``-j
2``, the mutants check alone taking the seconds below.

============ ============== ================ ============== ============== ========
level        all mutants    control mutants  lines          branches       seconds
============ ============== ================ ============== ============== ========
force_tile   29 of 30       20 of 20         99.3%          98.7%          130
srf_engine   28 of 30       19 of 20         99.6%          98.3%          1342
============ ============== ================ ============== ============== ========

The release runs of both levels at 2d3d10c read the same coverage and mutant figures, the top's with the
``reconfig`` case before the clamp thresholds.
The tile's run leaves one survivor, ``tile_slots.sv:58``, and the top's run leaves three, in ``fp24_multiply``,
``tile_kernel_table`` and ``srf_packet_decoder``. ``srf_async_fifo.sv:106`` survived an earlier run of the top
(27 of 30 and 18 of 20) and is not among the survivors of the run in the table.

Built with ``--x-assign unique --x-initial unique``, the tile runs and the top's smoke, reset_fab, reset_tree,
partial, reset_order and reconfig runs pass from random starts (``+verilator+rand+reset+2``, seeds 1 to 3), and every
run of both benches passes from all ones (``+verilator+rand+reset+1``); the top's runs from all ones and reconfig's
from random starts were run again on the bench of dbe8cb6. The walk's step-bound assertion is held off until
the first reset.

Known gaps
----------

- The tile runs other than ``reset_falling`` split the high phase into two delays that each round up to the
  picosecond, so they apply a period of 944 ps in place of 943 ps. They also move ``rst_n`` 236 ps before a
  falling edge, earlier than the 100 ps that the tile constraints allow (Tile constraints, Reset). In a simulation
  without cell delays this is the same order of events as any arrival before the falling edge.
- Two mechanisms each hold the fabric port closed during a compute reset, so ``reset_order`` alone passes with
  either of them broken. A copy with the compute-closed flag never set fails ``reset_core``, and one with the flag
  reset to 1 fails only ``reset_fab``, through its watchdog.
- The resets of ``reset_order`` overlap only from an idle engine. No run holds both resets low together while
  packets or results are in flight.
- The ``reset_tree`` run cuts the case's 63-node tree, and no run cuts a tree packet whose header found the engine
  idle.
