Interface
=========

This chapter gives everything that is seen at the ports of ``srf_engine`` and of ``force_tile``: the signals, the
packet and item formats, the configuration registers, the arithmetic that the results follow bit for bit, and the
outcome wherever two requests can meet on one address or resource. A testbench that follows this chapter and the
reference model needs nothing else.

Conventions
-----------

Every bus is little-endian: bit 0 is the least significant. A field written ``[h:l]`` occupies bits ``h`` to ``l``
of its word. Reserved bits are driven as zero and ignored on input. Positions are unsigned 32-bit fractions of the
periodic box, so 2\ :sup:`32` is one box length. A triple of positions is packed as x in ``[31:0]``, y in
``[63:32]`` and z in ``[95:64]``.

Ports of srf_engine
-------------------

================== ===== ====== ==============================================================================
port               dir   width  description
================== ===== ====== ==============================================================================
``core_clk``       in    1      compute clock, 943 ps
``fab_clk``        in    1      fabric clock, 1250 ps, asynchronous to ``core_clk``
``core_rst_n``     in    1      compute-domain reset, active low, asynchronous
``fab_rst_n``      in    1      fabric-domain reset, active low, asynchronous
``fabric_valid``   in    1      a beat is offered on ``fabric_data`` (``fab_clk``)
``fabric_ready``   out   1      the engine takes the offered beat at this edge (``fab_clk``)
``fabric_data``    in    128    packet beat (``fab_clk``)
``result_valid``   out   1      a result word is offered (``fab_clk``)
``result_ready``   in    1      the receiver takes the offered word at this edge (``fab_clk``)
``result_data``    out   128    result word (``fab_clk``); zero while ``result_valid`` is low
``scan_en``        in    1      scan shift enable; low in functional mode
``test_mode``      in    1      test mode; low in functional mode
``scan_in``        in    12     scan chain inputs
``scan_out``       out   12     scan chain outputs; tied low in the RTL, not defined in ``func`` after insertion
================== ===== ====== ==============================================================================

A transfer takes place at a rising edge of ``fab_clk`` at which both valid and ready are high. ``fabric_ready`` can
be high without ``fabric_valid``, and ``fabric_valid`` may fall and ``fabric_data`` may change at any edge at which
no transfer takes place. Once ``result_valid`` is high, it stays high and ``result_data`` stays stable until the
word is taken, unless ``fab_rst_n`` is asserted.

Scan chains 0 to 3 run through the north tile row, 4 to 7 through the south tile row, 8 to 10 through the
compute-domain registers of the top and 11 through its fabric-domain registers.

Packets on the fabric port
--------------------------

A packet is a header beat followed by its payload beats. Bit 127 is set in the header and clear in every payload
beat, so the decoder can find the next packet after a reset. The header's type field selects the format.

Header beat:

============== ========================================================================================
bits           field
============== ========================================================================================
``[127]``      first beat, always 1
``[126:124]``  type: 0 configuration, 1 tree, 2 particles, 3 group; 4 to 7 are reserved
``[123:0]``    type-specific fields, below
============== ========================================================================================

A packet of a reserved type, and a group packet whose size is zero or above the largest group, is dropped with
every beat up to the next header. A payload beat that arrives while the
decoder waits for a header is dropped.

Configuration packet (type 0). The header holds the number of writes N (1 to 255) in ``[7:0]``. Each of the N
payload beats carries one register write, with the register address in ``[39:32]`` and the value in ``[31:0]``.
Addresses ``0x00`` to ``0x7f`` are tile registers and take ``[23:0]`` of the value. Addresses ``0x80`` to ``0x9f``
are top registers and take all 32 bits. A write to ``0x43`` to ``0x7f``, or above ``0x9f``, is ignored.

Tree packet (type 1). The header holds the number of nodes N (1 to 256) in ``[8:0]``. The 2N payload beats carry
nodes 0 to N-1 in order, two beats a node, and the walk then covers nodes 0 to N-1. A node is a record of a
threaded octree in depth-first order: the nodes of the subtree of node n are n to skip(n)-1.

============ ======= ===============================================================================
beat, bits   field   description
============ ======= ===============================================================================
0, [95:0]    com     center of mass, three positions
0, [119:96]  mass    total mass of the cell, FP24
1, [8:0]     skip    index of the first node after this subtree, n+1 to 256
1, [19:16]   level   cell level, 0 for the box; the cell's edge is 2\ :sup:`-level` of the box
1, [24]      leaf    the node is a leaf
1, [41:32]   first   first particle of a leaf
1, [58:48]   count   number of particles of a leaf, 1 to 1024; first + count is at most 1024
============ ======= ===============================================================================

Particle packet (type 2). The header holds the first particle index P (0 to 1023) in ``[9:0]`` and the number of
particles N (1 to 1024) in ``[26:16]``, with P + N at most 1024. Payload beat k writes particle P + k: its position in
``[95:0]`` and its mass (FP24) in ``[119:96]``.

Group packet (type 3). The header holds the group size N (1 to 2 x ``TILES_PER_ROW`` x 4, so 1 to 48 as built) in ``[6:0]`` and the group sequence number in
``[19:16]``. Payload beat 0 holds the center of the group's bounding box (three positions). Payload beat 1 holds the
box's half-widths, 31 bits each, in ``[30:0]``, ``[62:32]`` and ``[94:64]``. Payload beats 2 to N+1 each hold one
i-particle: its position in ``[95:0]`` and its index (0 to 1023) in ``[105:96]``. The index and the sequence number
are returned with its forces and are not otherwise interpreted. The box must contain every i-particle of the group
(periodically wrapped), or sources that lie within the cutoff can be skipped.

Packets take effect in arrival order. A configuration, tree or particle packet waits, with its header held in the
decoder, until every group before it has returned all its results to the top's result capture and the walk, the
work queue, the leaf expander, the source FIFO and every tile pipeline are empty. Beats behind it back up in the
crossing FIFO, and ``fabric_ready`` falls when that is full. So the tree, the particles and the configuration
never change under work that reads them, and a group sees exactly the packets that arrived before it. While
``result_ready`` is held low, ``fabric_ready`` can fall and stay low, so the receiver must take results without
waiting for ``fabric_ready``.

A group packet needs no such wait. Its i-particles are loaded onto the tile rows while the groups before it still
compute, and its walk starts once its last beat has arrived and the walk of the group before it has finished.

Result words
------------

Each word on ``result_data`` carries one result beat or one group marker.

============ ============= ========================================================================
bits         field         description
============ ============= ========================================================================
``[47:0]``   force         force beat: the accumulated force component, two's complement;
                           marker: zero
``[57:48]``  index         force beat: the i-particle's index; marker: the group size N
``[59:58]``  component     force beat: 0 x, 1 y, 2 z; marker: zero
``[63:60]``  sequence      the group's sequence number
``[65:64]``  kind          1 force beat, 2 group marker
``[127:66]`` reserved      zero
============ ============= ========================================================================

A group of N i-particles returns exactly 3N force beats, one for each i-particle and component, then its marker.
The order of the force beats within a group is free. Every beat of a group precedes its marker, and the marker
precedes every beat of the next group. A group that accepts no source returns 3N beats of zero force.

Configuration registers
-----------------------

Every register resets to zero on a compute-domain reset.

=============== ======= =========================================================================================
address         level   register
=============== ======= =========================================================================================
``0x00-0x1f``   tile    kernel value v[i] of segment i, FP24
``0x20-0x3f``   tile    kernel slope s[i] of segment i, FP24
``0x40``        tile    cutoff: squared cutoff radius, FP24, in box units squared
``0x41``        tile    table span exponent S, ``[7:0]``, two's complement, bits ``[23:8]`` ignored: the table covers
                        r\ :sup:`2` in [0, 2\ :sup:`S`)
``0x42``        tile    force scale F, ``[7:0]``, two's complement, bits ``[23:8]`` ignored: a force term t is
                        accumulated as round(t x 2\ :sup:`F`)
``0x80-0x8f``   top     skip threshold of level 0 to 15, unsigned, in units of 2\ :sup:`-32` box\ :sup:`2`
``0x90-0x9f``   top     emit threshold of level 0 to 15, unsigned, same units
=============== ======= =========================================================================================

Arithmetic
----------

FP24 is a sign in ``[23]``, a biased exponent E in ``[22:15]`` (bias 127) and a fraction f in ``[14:0]``. A word
with E = 0 is zero, whatever its sign and fraction. Any other word is (-1)\ :sup:`sign` x 1.f x 2\ :sup:`E-127`.
There is no infinity or NaN: E = 255 is an ordinary exponent.

Every FP24 operation forms the exact result and rounds it to 16 significant bits, to nearest with ties to even.
A rounded result below 2\ :sup:`-126` in magnitude is flushed to +0 (all bits zero), an exact zero is +0, and a
rounded result of 2\ :sup:`129` or more in magnitude saturates to the largest magnitude (E = 255, f all ones) with its
sign.

For a source j (position p\ :sub:`j`, mass m\ :sub:`j`) and an i-particle i (position q\ :sub:`i`) each tile
computes, in this order:

1. For each axis c, the separation d\ :sub:`c` = p\ :sub:`j,c` - q\ :sub:`i,c` modulo 2\ :sup:`32`, read as a signed
   32-bit integer (the minimum image), and D\ :sub:`c` = fp(d\ :sub:`c` x 2\ :sup:`-32`).
2. r\ :sup:`2` = fp(fp(fp(D\ :sub:`x` D\ :sub:`x`) + fp(D\ :sub:`y` D\ :sub:`y`)) + fp(D\ :sub:`z` D\ :sub:`z`)).
3. If r\ :sup:`2` < 2\ :sup:`S-5` the segment is k = 0 and the offset is u = r\ :sup:`2`. Otherwise, while
   r\ :sup:`2` < 2\ :sup:`S`, k = floor(r\ :sup:`2` x 2\ :sup:`5-S`) and u = r\ :sup:`2` - k x 2\ :sup:`S-5`, which is
   exact. The factor is then w = fp(v[k] + fp(s[k] x u)).
4. If r\ :sup:`2` is not below the cutoff, or not below 2\ :sup:`S`, the factor is w = 0.
5. g = fp(w x m\ :sub:`j`), and for each axis t\ :sub:`c` = fp(g x D\ :sub:`c`). The term is
   T\ :sub:`c` = round(t\ :sub:`c` x 2\ :sup:`F`) to the nearest integer with ties to even, saturated to
   +/-(2\ :sup:`47` - 1), and is added to the i-particle's 48-bit accumulator modulo 2\ :sup:`48`.

The result beat returns the accumulator. Because the terms are integers summed modulo 2\ :sup:`48`, the result
does not depend on the order in which sources arrive. An i-particle is not excluded from its own sources: its
separation is zero, so its term is zero.

The walk
--------

For a group with box center b and half-widths h, and a node with center of mass c at level L, the walk forms for
each axis a\ :sub:`x` = max(0, \|d\| - h\ :sub:`x`) with d = c\ :sub:`x` - b\ :sub:`x` modulo 2\ :sup:`32` read as a
signed integer, then e\ :sub:`x` = floor(a\ :sub:`x` / 2\ :sup:`16`) and the distance measure
Q = e\ :sub:`x`\ :sup:`2` + e\ :sub:`y`\ :sup:`2` + e\ :sub:`z`\ :sup:`2`, in units of 2\ :sup:`-32` box\ :sup:`2`.

=========================================== =========== ================================================
condition, first that holds                 decision    output
=========================================== =========== ================================================
Q > skip threshold[L]                       skip        none
Q > emit threshold[L]                       emit        the node as one source: center of mass and mass
the node is a leaf                          open leaf   particles first to first + count - 1, as sources
otherwise                                   open        none; the walk continues at node n + 1
=========================================== =========== ================================================

After a skip, an emit or a leaf, the walk continues at skip(n). The sources of a group are exactly those that this
walk over nodes 0 to N-1 produces. Their order is free.

Resets
------

Each reset input is synchronized inside its own domain, and every register is reset synchronously by the reset of
its own clock domain. Each reset must be held low for at least 16 cycles of its own clock. SRAM contents survive
either reset. At power-up both are held low together and may be released in either order, each once it has been
held low that long.

Either clock may run slower than rated while the ``fab_clk`` period stays below three ``core_clk`` periods. Outside
that range the reset rules do not hold, because ``fabric_ready`` can then fall after the compute domain has entered
reset. The bound follows from the depths of the two reset synchronizers and of the compute reset delay (Top level,
Resets).

Compute-domain reset alone (``core_rst_n`` low, ``fab_clk`` running):

- ``fabric_ready`` falls within four ``fab_clk`` cycles of ``core_rst_n`` falling, before the compute domain enters
  reset. Internally the compute domain enters reset eight ``core_clk`` cycles after its synchronizer sees the request,
  so no beat is accepted while the logic behind the port is in reset.
- Every beat accepted before that is lost, with the packet that it belongs to. Every group in flight is lost,
  although a word of it may still be offered for the first time up to four ``fab_clk`` cycles after ``core_rst_n``
  falls, and none later.
- A result word already offered on ``result_data`` stays valid and stable until it is taken. After those four
  cycles no word is offered for the first time until the compute domain and every tile have left reset.
- The configuration registers, the tree size and the kernel tables return to zero. The tree, particles and
  configuration must be sent again before any group, although the SRAMs keep their words.
- ``fabric_ready`` rises again once the compute domain and every tile have left reset. The first beat taken after
  that is read as a possible header: beats are dropped until one with bit 127 set arrives.

Fabric-domain reset alone (``fab_rst_n`` low, ``core_clk`` running):

- ``fabric_ready`` and ``result_valid`` fall within four ``fab_clk`` cycles of ``fab_rst_n`` falling, and stay low
  until ``fab_rst_n`` has risen and the compute domain has acknowledged the reset. A beat that the port takes after
  ``fab_rst_n`` falls counts as arriving before the reset.
- The compute domain acts on the reset at the next item boundary. It clears the crossing FIFOs and returns the
  decoder to waiting for a header. The beats of a cut packet that the port took take effect and the rest is
  dropped, except that a cut tree packet leaves the tree size at zero and a cut group packet is not started. The
  i-particles that a cut group packet had already loaded are cleared from the tiles' shadow slots before any other
  group's loads.
- Configuration, tree and particles that arrived completely before the reset are kept. After a cut tree packet,
  later groups walk an empty tree and return zero forces until a tree packet arrives whole. Groups that arrived
  completely before the reset still run, but their results are discarded. The first result word after the reset
  belongs to the first group whose packet arrives after the reset ends.

When both resets overlap, each keeps its own port rules while its pin is low, and the outcome is that of a
compute-domain reset.

The first beat offered after either reset ends is taken at the first edge at which ``fabric_ready`` is high.

Where requests meet
-------------------

==================================================== ==============================================================
requests                                             outcome
==================================================== ==============================================================
tree or particle write against a walk or an          never meet: the packet waits until the engine is empty
expansion that reads the same SRAM
configuration write against a group in flight        never meet: the group before sees the old value, the group
                                                     after the new one
loads of a group against the shadow slots that the   the loads enter a row only after the previous start or clear
previous start or clear mark has not yet reached     mark has left the row's last tile
result beat from the east against a tile's own beat  the beat from the east goes first; the tile inserts its own
                                                     when the stage from the east is empty; port order is free
north and south row beats at the result capture      order free
walk contexts on the node SRAM port                  one read a cycle, order free
walk outputs into the work queue                     order free within a group; every entry of a group precedes
                                                     its end-of-group entry
end mark of a group against results of the group     the end mark enters the rows only after every result of the
before                                               group before has reached the result capture
==================================================== ==============================================================

Ports of force_tile
-------------------

Each signal that leaves the tile toward a neighbour is launched by a register on the falling edge of
``core_clk`` and is captured by the neighbour on the next rising edge.

===================== ===== ====== ========= ====================================================================
port                  dir   width  edge      description
===================== ===== ====== ========= ====================================================================
``core_clk``          in    1      north     compute clock
``rst_n``             in    1      north     reset, active low, synchronous to ``core_clk``
``scan_en``           in    1      north     scan shift enable
``test_mode``         in    1      north     test mode
``src_in``            in    130    west      row bus item from the west neighbour
``src_out``           out   130    east      row bus item to the east neighbour; zero when no item is sent
``res_in``            in    64     east      result beat from the east neighbour
``res_in_valid``      in    1      east      ``res_in`` holds a beat
``res_in_ready``      out   1      east      this tile can take a beat from the east
``res_out``           out   64     west      result beat to the west neighbour; zero when not valid
``res_out_valid``     out   1      west      ``res_out`` holds a beat
``res_out_ready``     in    1      west      the west neighbour can take a beat
``scan_in``           in    4      west      scan chain inputs
``scan_out``          out   4      east      scan chain outputs; tied low in the RTL, not defined in ``func`` after insertion
===================== ===== ====== ========= ====================================================================

Row bus items
-------------

=============== ============ =========================================================================
bits            field        description
=============== ============ =========================================================================
``[129]``       valid        an item is present
``[128:127]``   kind         0 source, 1 load, 2 mark, 3 configuration
``[126:120]``   address      load: hop count in ``[126:124]``, slot in ``[121:120]``; mark: type in
                             ``[121:120]`` (0 end, 1 start, 2 clear); configuration: tile register
``[119:96]``    data         source: mass, FP24; load: i-particle index in ``[105:96]``; start mark:
                             group sequence in ``[99:96]``; configuration: value
``[95:0]``      position     source and load: three positions
=============== ============ =========================================================================

Every tile counts a frame of four cycles. The counter holds phase 3 while ``rst_n`` is low and advances at every
rising edge at which ``rst_n`` is high, so every tile enters phase 0 at the first edge after its reset ends. Sources,
marks and configuration items (the source lane) are launched in phase 3 and captured at the start of phase 0. Such
an item stays in the tile's source register for the four cycles of the frame and takes part in the interaction
pipeline, one slot a cycle, then hops to the next tile. Loads (the load lane) are launched in phases 0 to 2. A load
that arrives with a hop count of zero is written into the shadow slot that it names and sets its valid bit. Any
other load is sent on with its hop count less one in the same cycle, or in phase 0 if it arrived in phase 3.

Marks and configuration items enter the interaction pipeline behind the pairs of the source ahead of them, and act
at the stage that uses them:

- A start mark copies the shadow slots and their valid bits into the active slots and clears the shadow valid bits,
  at the first stage. At the accumulate stage it clears the accumulators and records the group's occupancy, indices
  and sequence number for its end mark.
- An end mark, at the accumulate stage, moves the accumulator of every slot that the start mark recorded into the
  tile's result buffer, three beats a slot, and then records no occupancy. A tile that holds no group sends nothing.
- A clear mark clears the shadow valid bits.
- A configuration item writes its register at the stage that reads it.

The result beat on ``res_in`` and ``res_out`` has the format of bits ``[63:0]`` of a force result word. A beat
is taken at every rising edge at which ``res_out_valid`` is high. The receiver lowers ``res_out_ready`` before its
skid buffer fills: a tile launches no beat after the first rising edge at which its ``res_out_ready`` input is
sampled low, and keeps ``res_in_ready`` low while its own skid buffer could not take three more beats.

``rst_n`` must be held low for at least one cycle. Items and beats inside a tile when ``rst_n`` falls are lost.
``src_out``, ``res_out`` and ``res_out_valid`` are zero at every edge at which ``rst_n`` is sampled low, except the
first, at which they can still hold what was launched at the falling edge before ``rst_n`` fell. After the reset
every slot is empty, no group is recorded, and the kernel table, cutoff, S and F read as zero.
