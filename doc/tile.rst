Force tile
==========

``force_tile`` holds four i-particles and computes one interaction per cycle. It takes row bus items on its west
edge and passes them east, and it returns result beats west on a feedthrough that also carries the beats of the
tiles east of it. Every tile is identical. The ports, item formats and arithmetic are given in the interface
chapter, and this chapter describes how the tile implements them.

============================ ========================================================================
module                       function
============================ ========================================================================
``tile_bus``                 frame counter, source and load registers, falling-edge launch to the east
``tile_slots``               four shadow slots and four active slots
``tile_frame_history``       one entry per frame for the stages that act on items and masses
``tile_pipeline``            stages 1 to 20, cutoff, S and F registers
``tile_kernel_table``        32 kernel values and slopes
``tile_accumulators``        stage 21, the twelve accumulators and the group record
``tile_result_buffer``       up to twelve result beats and the beat offered next
``tile_feedthrough``         arrival register, skid buffer, falling-edge launch to the west, ready
``fp24_*``                   FP24 arithmetic units
``srf_clock_gate``           wrapper of the ``ICGx1_ASAP7_75t_L`` clock gate
============================ ========================================================================

Frame
-----

The frame counter holds phase 3 while ``rst_n`` is low and counts 0 to 3 from the first edge after reset. A
source-lane item is captured into the source register at the start of phase 0 and stays there for the frame. In
each phase the source register meets the active slot of the same number, so a source forms four pairs, slot 0 in
phase 0 to slot 3 in phase 3. A slot without an i-particle forms no pair. A mark or configuration item enters the
pipeline once, in phase 0, and forms no pair.

Loads are captured into the load register at every edge except the one that starts phase 0, so a load that arrives
in phase 3 waits through the source hop.

Both registers take ``src_in`` whole, whatever it holds, and the phase alone selects which one captures. An input
bit therefore meets no logic between its port buffer and its register, which is what the receiving side of the hop
allows (tile constraints, Channel hop). Valid and kind are decoded from the registers. Each register has a live bit
that reset clears and its first capture after reset sets, and the decoded valid bit is qualified by it, so the
registers behave as if their valid bits were reset.

===== ========================================== ===================================== =========================
phase stage 1 input                              load taken into a shadow slot         launched to the east
===== ========================================== ===================================== =========================
0     slot 0, or the mark or configuration item  none                                  load that arrived in phase 3
1     slot 1                                     load that arrived in phase 1          load that arrived in phase 1
2     slot 2                                     load that arrived in phase 2          load that arrived in phase 2
3     slot 3                                     load that arrived in phase 3          the source-lane item
===== ========================================== ===================================== =========================

A load is taken when its hop count is zero and is launched, with its hop count less one, when it is not. Every
launch to the east is made from a register on the falling edge of ``core_clk``, and ``src_out`` is zero in a cycle
that launches nothing. A source-lane item therefore reaches the next tile's source register four edges after it
reached this one.

Interaction pipeline
--------------------

The pipeline has 21 stages, each one cycle and each ending in a register. A pair that enters stage 1 in phase p
writes its accumulator at the end of stage 21, twenty cycles later and again in phase p. Each FP24 multiply and add
takes two stages: the multiplier forms its partial products and reduces them in a carry-save tree in the first
stage, and adds, normalizes and rounds in the second. The adder orders and aligns its operands in the first stage,
together with the exact difference for a cancellation, and adds, normalizes and rounds in the second.

===== ====================================================================== ====================
stage operation                                                              unit
===== ====================================================================== ====================
1     slot of the phase, wrapped 32-bit differences x, y, z                  ``tile_pipeline``
2     sign, magnitude and leading zeros of each difference                   ``fp24_from_int``
3     normalize and round to D\ :sub:`x`, D\ :sub:`y`, D\ :sub:`z`           ``fp24_from_int``
4     partial products and carry-save tree of each square                    ``fp24_square``
5     add and round to D\ :sub:`c`\ :sup:`2`                                 ``fp24_square``
6     order and align D\ :sub:`x`\ :sup:`2` and D\ :sub:`y`\ :sup:`2`        ``fp24_add``
7     add and round                                                          ``fp24_add``
8     order and align the sum and D\ :sub:`z`\ :sup:`2`                      ``fp24_add``
9     add and round to r\ :sup:`2`                                           ``fp24_add``
10    segment k, offset mantissa, table and cutoff tests                     ``tile_pipeline``
11    normalize the offset u, read s[k]                                      ``tile_pipeline``
12    partial products and tree of s[k] u                                    ``fp24_multiply``
13    add and round s[k] u, read v[k]                                        ``fp24_multiply``
14    order and align v[k] and s[k] u                                        ``fp24_add``
15    add and round to w, read the source mass                               ``fp24_add``
16    partial products and tree of w m                                       ``fp24_multiply``
17    add and round to g                                                     ``fp24_multiply``
18    partial products and tree of g D\ :sub:`c`                             ``fp24_multiply``
19    add and round to t\ :sub:`c`                                           ``fp24_multiply``
20    scale by 2\ :sup:`F`, round to an integer, addend and carry            ``fp24_to_fixed``
21    add to the slot's accumulator modulo 2\ :sup:`48`                      ``tile_accumulators``
===== ====================================================================== ====================

The separations D\ :sub:`c` wait in a delay line from stage 3 to stage 17 for the force multiply. A pair that
fails the table limit 2\ :sup:`S` or the cutoff at stage 10 is dropped, and its accumulator is not written. This
gives the same sum as adding the zero term that the arithmetic defines for it.

The offset u of stage 11 is exact, and for a very small S it lies below the smallest normal FP24 value. The
multiplier of stage 12 therefore takes u with a 10-bit exponent, so that s[k] u is rounded from the exact product.

Stage 20 shifts the significand of t\ :sub:`c` to its place in the fixed-point result, by E - 142 + F bits, and
rounds to the nearest integer with ties to even. It hands stage 21 an addend and a carry rather than the term. For a positive
term the addend is the magnitude and the carry is the rounding increment. For a negative term the addend is the
complement of the magnitude and the carry is one less the increment, so the negation and the rounding both enter
the accumulator's adder as its carry. A saturated term is 2\ :sup:`47` - 1 with its sign.

Frame history
-------------

Marks, configuration items and source masses are not carried down the pipeline. Every item fills a whole frame and
enters stage 1 in phase 0, so an item is in stage s in phase (s - 1) mod 4, and the frame it came in is
floor((s - 1) / 4) frames back. The tile keeps one history entry for each of the last five frames, with the valid
bit, kind, address and data of the item that the source register held. The entries shift at the end of every phase
3 while the pipeline clock runs, and the source register itself serves as the entry of the current frame. A pair of
slot p is in stage s in phase (p + s - 1) mod 4, floor((p + s - 1) / 4) frames after its source came in.

===== ======== ======= =====================================================
stage phase    entry   use
===== ======== ======= =====================================================
10    1        2       write of the cutoff (``0x40``) or S (``0x41``)
11    2        2       write of a slope s[i] (``0x20`` to ``0x3f``)
13    0        3       write of a value v[i] (``0x00`` to ``0x1f``)
15    2 and 3  3       mass of the pair's source
15    0 and 1  4       mass of the pair's source
20    3        4       write of F (``0x42``)
21    0        5       start mark or end mark with its group record
===== ======== ======= =====================================================

A start mark's entry also carries its group record: the occupancy and the indices of the active slots, captured at
the end of its frame after the swap, and the sequence number from the mark. The record therefore reaches stage 21
unchanged even when the next group's start mark swaps the active slots before it gets there, which a row of a single
tile allows.

Marks and configuration
-----------------------

============================== ====== ===== ===================================================================
item                           stage  phase action
============================== ====== ===== ===================================================================
start mark                     1      0     active slots take the shadow slots and their valid bits, shadow
                                            valid bits clear
start mark                     21     0     accumulators clear, the group record is stored for the end mark
end mark                       21     0     accumulators and the stored record load the result buffer, the
                                            stored occupancy clears
clear mark                     1      0     shadow valid bits clear
cutoff, S                      10     1     register written
slope s[i]                     11     2     table entry written
value v[i]                     13     0     table entry written
F                              20     3     register written
============================== ====== ===== ===================================================================

Every write acts at the end of the cycle in which the item is in the stage that reads the register, so the pairs
of a source ahead of the item read the old value and the pairs of a source behind it the new one. The end mark
reads the record that its group's start mark stored at stage 21, so a start mark one frame behind an end mark
leaves that end mark's results unchanged. A tile with no stored occupancy loads no beats at an end mark. A
configuration address that names no tile register is ignored.

An end mark that is captured at the start of phase 0 reaches stage 21 twenty cycles later and loads the result
buffer at the end of that cycle. The first beat is launched at the next falling edge, if the tile may send and the
skid buffer is empty, and the west neighbour captures it 22 edges after the end mark was captured.

Result path
-----------

The result buffer holds twelve beats, component c of slot s in beat 3s + c, each with the slot's index and the
group's sequence number. A pending mask marks the beats of the occupied slots. The lowest pending beat is selected
one cycle ahead into a register, so the falling-edge launch reads a register and not a priority encoder. The row
feed sends an end mark only after the results before it have left, so the buffer is empty when an end mark loads
it.

The feedthrough captures ``res_in``, ``res_in_valid`` and ``res_out_ready`` at every rising edge into plain
registers, with no logic in front of them. A beat in the arrival register is the youngest entry of the skid buffer
in the cycle in which it is captured. It can be launched at the next falling edge like a held beat, and if it is
not launched it moves into the first free entry of the skid buffer at the next rising edge. The skid buffer has
four entries, with its head in entry 0. A live bit that follows the tile's reset one edge late qualifies the arrival
and the ready sample, so they act as registers with a synchronous reset. The port behaviour is therefore the same
as that of a skid buffer that captures ``res_in`` directly.

At every falling edge the feedthrough launches the oldest beat from the east, from entry 0 or else from the arrival
register, or else the tile's own selected beat, and only if ``res_out_ready`` was high at the rising edge before. A
tile therefore launches no beat after the first rising edge at which it samples ``res_out_ready`` low.

``res_in_ready`` is launched at every falling edge and is high only while at most one beat, in the entries and the
arrival register together, is left after that cycle's launch. The interface lets three more beats land after a
state that raises ready, so the skid buffer never holds more than four beats.

================= ====== ======================================================================================
register          edge   content
================= ====== ======================================================================================
arrival, 64       rise   ``res_in``, every edge
arrival valid     rise   ``res_in_valid``, every edge
ready sample      rise   ``res_out_ready``, every edge
live              rise   the tile's registered reset, one edge later
skid, 4 x 64      rise   beats from the east, oldest in entry 0
held, 4           rise   entry holds a beat; the held entries are always entry 0 onwards
``res_out``       fall   beat launched to the west, zero when none
``res_out_valid`` fall   a beat is launched
``res_in_ready``  fall   at most one beat is left after this cycle's launch
================= ====== ======================================================================================

Clock gates
-----------

Every gate is an ``srf_clock_gate`` with ``scan_en`` on its test enable, so all gates are open during scan shift.
The pipeline, shadow and table gates are also open while the tile is in reset, so that the synchronous resets
behind them take effect. The accumulators have no reset and their gates stay closed.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - gate
     - registers
     - open while
   * - ``pipeline_gate``
     - stages 1 to 20, frame history, active slots, cutoff, S and F, group record, result buffer beats
     - a pair is in stages 1 to 20, a mark or configuration item is in the history, or the source register holds
       a mark, a configuration item or a source that meets an occupied slot
   * - ``shadow_gate``
     - shadow slots
     - a load is taken, or a start or clear mark is in stage 1
   * - ``table_gate``
     - kernel table
     - a value or slope is written
   * - ``accumulator_gate``, one per slot
     - the three accumulators of the slot
     - a pair of the slot is in stage 21, or a start mark is in stage 21

The frame counter, the source and load registers, the launch registers, the pending mask of the result buffer and
the feedthrough run on the free clock.

Reset
-----

The frame counter, its one-hot copy for the slot multiplexers and the live bits of the source and load registers
see ``rst_n`` directly, so that the tile takes an item at the first edge after reset as the interface requires.
The falling-edge launch of ``src_out`` also sees ``rst_n`` directly, so that nothing is launched toward the east at
a falling edge once ``rst_n`` has fallen. The top launches the reset on the falling edge, at most 196 ps after it,
so that path has a full period less that delay. Every other register sees a copy of ``rst_n`` registered once in ``tile_bus``, and leaves reset one cycle
later. No item can reach those registers in that cycle. The registered copy gives the rest of the tile a full
period to spread the reset (tile constraints, Reset).

The following registers are reset: the frame counter and the live bits of the bus, the shadow and active valid
bits, the pipeline valid bits, the history valid bits, the kernel table and the cutoff, S and F registers (to zero,
as the interface requires), the stored group occupancy, the result buffer's pending mask and selected beat, and the
held bits of the skid buffer. The registers that capture the inputs from the neighbours are not reset, because a
reset would put a gate in front of them, and they are qualified by the live bits instead. Positions, indices,
pipeline data, accumulators and result beats are not reset.
An accumulator is cleared by the start mark of its group, and an end mark that follows a reset loads no beats.
