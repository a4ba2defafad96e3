Walk engine and leaf expander
=============================

The walk engine (``srf_walk``) runs the walk of the Interface chapter, section The walk, for one group at a time
and writes its sources into an ordered work queue. The leaf expander (``srf_leaf_expander``) takes the queue in
order, reads the particles of each accepted leaf and hands every source to the source FIFO. Both run on
``core_clk`` and are reset synchronously by their ``rst_n`` input.

``srf_walk`` contains four walk contexts with their scheduler (``srf_walk_contexts``), one pipelined box test
(``srf_walk_box`` with the carry-save levels ``srf_walk_carry_save``) and the work queue (``srf_work_queue``). The
contexts share the node SRAM pair, one read a cycle, and the box test, one node a cycle.

Ports
-----

``srf_walk``:

===================== ===== ====== ==========================================================================
port                  dir   width  description
===================== ===== ====== ==========================================================================
``clk``               in    1      ``core_clk``
``rst_n``             in    1      reset, active low, synchronous
``scan_en``           in    1      scan shift enable, opens the work queue's clock gates
``group_valid``       in    1      a group box is offered
``group_ready``       out   1      high while no group is being walked
``group_box_center``  in    96     center of the group's box, three positions
``group_box_half``    in    93     half-widths, x ``[30:0]``, y ``[61:31]``, z ``[92:62]``
``tree_size``         in    9      nodes in the tree, 0 to 256, stable while ``busy`` is high
``skip_threshold``    in    512    skip threshold of level L in ``[32L+31:32L]``, stable while ``busy`` is high
``emit_threshold``    in    512    emit threshold of level L, same layout
``node_read``         out   1      read of the node SRAM pair, driven by a register
``node_address``      out   8      node address, driven by a register
``node_data``         in    256    {high, low} node word, valid in the cycle after ``node_read``
``entry_valid``       out   1      the queue holds an entry
``entry_ready``       in    1      the head entry is taken
``entry_kind``        out   2      0 emit, 1 leaf, 2 end of group
``entry_source``      out   120    emit: center of mass ``[95:0]`` and mass ``[119:96]``
``entry_first``       out   10     leaf: first particle
``entry_count``       out   11     leaf: particle count, 1 to 1024
``busy``              out   1      a group is being walked or the queue holds an entry
===================== ===== ====== ==========================================================================

``srf_leaf_expander``:

===================== ===== ====== ==========================================================================
port                  dir   width  description
===================== ===== ====== ==========================================================================
``clk``               in    1      ``core_clk``
``rst_n``             in    1      reset, active low, synchronous
``entry_valid``       in    1      the work queue head, as above
``entry_ready``       out   1      the head entry is taken
``entry_kind``        in    2      as above
``entry_source``      in    120    as above
``entry_first``       in    10     as above
``entry_count``       in    11     as above
``particle_read``     out   4      one-hot read of particle SRAM 0 to 3
``particle_address``  out   8      address in the selected particle SRAM
``particle_data``     in    512    SRAM i in ``[128i+127:128i]``, valid in the cycle after the read
``source_valid``      out   1      a source or an end-of-group mark is offered
``source_ready``      in    1      the source FIFO takes it
``source_end``        out   1      the offer is the end-of-group mark and carries no source
``source_data``       out   120    position ``[95:0]`` and mass ``[119:96]``
``busy``              out   1      a leaf is being read or an entry is held
===================== ===== ====== ==========================================================================

Walk contexts
-------------

Each context owns a node range [current, end) and is idle when current equals end and it has no node in flight.
A group is accepted when no group is active. Context 0 then takes [0, ``tree_size``), and the other three stay
idle, so a tree size of zero gives a group that queues only its end-of-group entry. Node 0 is issued from context 0
in the cycle that accepts the group, provided the queue has room, because every context is idle then.

A context with work and no node in flight is ready. Each cycle the scheduler issues the lowest-numbered ready
context, provided that the work queue can hold one more entry for this node and for every node already in flight.
At most four nodes are in flight, one a context, so no context waits more than three cycles for the port when the
queue has room.

The decision for node n of a context with range [current, end) updates the contexts as follows. A skip pointer
outside (n, end) is replaced by end.

=========== ============================================== ==============================================
decision    own range                                      hand-off
=========== ============================================== ==============================================
skip        [skip(n), end)                                 none
emit        [skip(n), end), emit entry queued              none
open leaf   [skip(n), end), leaf entry queued              none
open        [n+1, skip(n)) if a context is free            the lowest free context takes [skip(n), end)
open        [n+1, end) if none is free or skip(n) = end    none
=========== ============================================== ==============================================

A hand-off splits a range at a subtree boundary, so the ranges of the contexts always cover the nodes that the
sequential walk has still to visit, exactly once. The contexts therefore visit the same nodes and make the same
decisions as the sequential walk, in another order. The end-of-group entry is queued in the first cycle in which
every context is idle and the queue has a free slot. Every decision of the group has then written its entry, so
the end-of-group entry follows them in the queue, and the next group is accepted in the following cycle.

Walk step
---------

The step of a context runs from the cycle in which its node address is at the SRAM pair to the cycle in which its
next node address can be there. It takes eight cycles, against the specification's limit of nine. Cycle 0 is
the cycle in which ``node_read`` is high for node n.

======= ============ ===========================================================================================
cycle   stage        work
======= ============ ===========================================================================================
-1      issue        the scheduler picks the context and loads ``node_read`` and ``node_address``
0       read         the SRAM pair samples the address
1       data         ``node_data`` is valid and loads the node register
2       separation   d = c - b for each axis, modulo 2\ :sup:`32`
3       excess       \|d\| - h for each axis, of which bits 32 to 16 are kept
4       square       e is formed with the clamp at zero, then folded squares and six carry-save levels, and
                     one more level adds each of the node's two inverted thresholds
5       compare      Q against both thresholds in carry-save form, and the context's next addresses are prepared
6       decide       decision from the registered comparisons, range update, hand-off, queue write
7       issue        the context is ready again and can be issued
8       read         the next node address is at the SRAM pair
======= ============ ===========================================================================================

The bound holds by construction. The pipeline from the address register to the decision has a fixed length and
never stalls, because a node is issued only when the queue has a slot reserved for it. A context has at most one
node in flight and becomes ready in the cycle after its decision. Waiting for the port or for queue room comes
before the issue and is not part of the step. An assertion in ``srf_walk_contexts`` checks every step against
the limit in simulation. It is held off until the first reset, so that a simulation from an arbitrary start
state, all ones included, is not stopped before the reset has acted.

Box test
--------

The box test follows the Interface chapter, section The walk, bit for bit. Stages 2 to 6 of the table above hold
it.

============ =====================================================================================================
stage        logic
============ =====================================================================================================
separation   one 32-bit subtractor for each axis
excess       \|d\| - h is formed as (d xor s) + ~h + 1 + s, with s the sign of d, by one carry-save row and one
             33-bit adder, whose bit 32 is the sign of the excess
square       e is zero when the excess is negative and its bits 31 to 16 otherwise. Each e\ :sup:`2` is written
             as 15 rows of folded partial products, and the 45 rows of the three axes are reduced to 5. Two
             16-to-1 multiplexers select the thresholds of the node's level, and for each threshold T the 5 rows
             and ~T are reduced to 4 rows of 33 bits.
compare      each set of 4 rows is reduced to 2, and Q > T is the carry into bit 32 of their sum, or bit 32 of
             either row
decide       the two registered comparisons, Q > skip threshold and Q > emit threshold
============ =====================================================================================================

The excess is never above 2\ :sup:`31`, so e is at most 2\ :sup:`15`. Bit 15 of e is set only when its other
bits are clear, so it has no cross products and adds 2\ :sup:`30` alone. The largest Q is 3 x 2\ :sup:`30`, which
fits 32 bits.

Q is never formed as a number. Q > T holds exactly when Q + (2\ :sup:`32` - 1 - T) reaches 2\ :sup:`32`. The rows
are never negative and add up to Q at every reduction level, so no 32-bit level drops a carry, and the 33-bit
sum of the rows and ~T stays below 2\ :sup:`33`. Its bit 32 is therefore the comparison, and the decision stage
starts from two flip-flops.

Work queue
----------

The queue holds eight entries of 122 bits, in order. Its depth lets all four contexts have a node in flight while
up to four entries wait for the expander. When the expander falls behind, the queue fills and the scheduler stops
issuing, so the walk stalls without losing a decision.

Each entry is written through its own clock gate. The head entry is shown from a head register, which is loaded at
every edge with the entry that is then at the read pointer, from the write data when that entry is written in the
same cycle. An entry is therefore at the head in the cycle after its write, as from the storage, and the expander
sees a register rather than the storage multiplexer.

============== ============ ================================================================================
bits           kind         contents
============== ============ ================================================================================
``[121:120]``  all          kind: 0 emit, 1 leaf, 2 end of group
``[119:0]``    emit         center of mass ``[95:0]``, mass ``[119:96]``
``[20:0]``     leaf         first particle ``[9:0]``, count ``[20:10]``
============== ============ ================================================================================

``entry_source`` shows bits ``[119:0]``, ``entry_first`` bits ``[9:0]`` and ``entry_count`` bits ``[20:10]`` of
every entry. A field that the entry's kind does not name holds no meaning. Kind 3 is never written.

Leaf expander
-------------

The expander takes the queue head in order. For a leaf it reads particles first to first + count - 1, one a
cycle, from particle SRAM p[9:8] at address p[7:0]. The first read goes out in the cycle in which the leaf entry
is taken, and the read port is driven from the expander's state, the queue's head register and ``source_ready``,
with no register of its own. The particle data is written into a two-entry output buffer in the cycle after its read and in no
other cycle. An emit entry passes into the buffer as one source and an end-of-group entry as the end mark, but
only when no particle read is in flight, so the sources leave in queue order.

A read or a pass-through needs a free buffer slot, counting the slot that a read in flight will fill and the slot
that ``source_ready`` frees in the same cycle. While the source FIFO takes every offer, the expander sends one
particle a cycle. A leaf entry with a count of zero, which a well-formed tree never holds, is dropped.

Malformed trees
---------------

A tree whose skip pointers do not bound their subtrees is outside the Interface chapter. The walk still
terminates on such a tree, because every decision either moves a context forward or ends it, but its sources can
then differ from those of the sequential walk.
