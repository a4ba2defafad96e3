Top level
=========

``srf_engine`` joins the fabric port, the packet decoder, the six SRAMs, the walk engine and leaf expander, the
source FIFO, the row feed, the twelve tiles and the result capture. The fabric side of both crossing FIFOs runs on
``fab_clk``, everything else on ``core_clk``. The top's own logic is flat in the netlist. The floorplan scripts
find its parts by the instance names below.

==================================== ============================ =================================================
instance                             module                       function
==================================== ============================ =================================================
``u_fabric_fifo``                    ``srf_async_fifo``           fabric beats into ``core_clk``, 8 x 128 bits
``u_decoder``                        ``srf_packet_decoder``       packets to memories, registers, loads and marks
``u_config_registers``               ``srf_config_registers``     skip and emit thresholds
``u_node_sram_low``, ``_high``       ``srf_sram_256x128``         node words, beat 0 and beat 1 of each node
``u_particle_sram_0`` to ``_3``      ``srf_sram_256x128``         particle p in SRAM p[9:8] at address p[7:0]
``u_walk``                           ``srf_walk``                 tree walk and work queue
``u_expander``                       ``srf_leaf_expander``        leaf ranges to particles
``u_source_fifo``                    ``srf_source_fifo``          16 sources or end entries of 121 bits
``u_row_feed``                       ``srf_row_feed``             row bus items, launched on the falling edge
``g_column[c].u_tile_north``         ``force_tile``               tile of column c in row 0
``g_column[c].u_tile_south``         ``force_tile``               tile of column c in row 1
``u_reset_channel``                  ``srf_reset_stage``          column reset register, middle of the channel
``g_column[c].u_reset_tap``          ``srf_reset_stage``          the column's reset tap, in the middle channel
``g_column[c].u_reset_stage``        ``srf_reset_column``         the column's falling-edge reset register
``u_result_capture``                 ``srf_result_capture``       row skid buffers, group count and marker
``u_result_fifo``                    ``srf_async_fifo``           result words into ``fab_clk``, 8 x 66 bits
``u_reset_core``                     ``srf_reset_core``           compute reset synchronizer and delay
``u_reset_fabric``                   ``srf_reset_fabric``         fabric reset synchronizer, port closing
``u_engine_reset``                   ``srf_reset_stage``          reset register of the top's compute logic
==================================== ============================ =================================================

Column 0 is the west end of each row. Storage arrays (FIFO entries, the work queue, the token queue, the thresholds,
the group box and the marker) are written through one ``srf_clock_gate`` per entry, so their flip-flops need no
enable logic.
The gates open with ``scan_en``.

Clock domains and crossings
---------------------------

Every signal that crosses between the domains leaves a flip-flop and enters ``srf_sync``, a two-flop synchronizer
without reset. The data of the crossing FIFOs does not cross through a synchronizer. It is held in the writing
domain's flip-flops and read through a multiplexer whose select is the reading domain's pointer, once the
synchronized write pointer shows the entry.

======================================== =============== =============== ============================================
signal                                   from            to              use
======================================== =============== =============== ============================================
``core_rst_n`` (input)                   asynchronous    ``core_clk``    compute reset request
``fab_rst_n`` (input)                    asynchronous    ``fab_clk``     fabric reset
``core_rst_n`` (input)                   asynchronous    ``fab_clk``     closes both ports at a compute reset
FIFO write pointer, Gray, 4 bits         writing side    reading side    empty flag
FIFO read pointer, Gray, 4 bits          reading side    writing side    full flag
FIFO clear request and acknowledge       either side     other side      clear handshake
FIFO entries                             writing side    reading side    qualified by the write pointer
======================================== =============== =============== ============================================

Crossing FIFOs
--------------

``srf_async_fifo`` holds eight entries with 4-bit binary and Gray pointers on each side. The full flag is
registered from the pointer after the write and the synchronized read pointer, which can only lag, so the flag is
never optimistic. Neither FIFO drives its reader from the storage multiplexer.

The fabric FIFO copies the next two entries into two head slots, and the decoder sees the head slot through a
multiplexer whose select is a register. A slot is filled from the storage at a registered fetch pointer, one entry
a cycle, and only in a cycle in which the synchronized write pointer already shows that entry, so a beat reaches
the decoder one cycle after the pointer shows it. The read pointer moves when the decoder takes the beat, so the
FIFO still holds eight beats, and a take changes only the slot clock gates and the select. The slots are emptied
and the fetch pointer returns to the read pointer whenever the compute side is not running, during a clear among
others.

The result FIFO has an output register, which takes the entry out of the FIFO, keeps an offered word through a
clear of the FIFO and returns to zero when the word is taken, so ``result_data`` comes straight from flip-flops and
is zero while ``result_valid`` is low.

The pointers are never cleared by a reset directly, because the other side may still be comparing against them
and a jump of several Gray bits could show it a false entry. Each side instead runs a clear handshake with the
other:

============== ======= ===============================================================================
state          request action
============== ======= ===============================================================================
REQUEST        1       entered at the own reset, pointer frozen, until the other side's acknowledge is seen
FLUSH_FIRST    1       pointer held at zero (it was cleared at the edge that left REQUEST)
FLUSH_SECOND   1       pointer held at zero
RELEASE        0       waits until the other side's acknowledge falls
RUN            0       normal operation
============== ======= ===============================================================================

A side acknowledges the other side's request when its owner allows it (the acknowledge enable), holds the
acknowledge until that request falls, and keeps its own pointer at zero and stops reading or writing meanwhile.
The two cycles of FLUSH make sure that the other side sees the cleared pointer before it sees the request fall.
Both sides of every FIFO therefore restart from empty, and whichever side was reset never loses its view of the
other. The fabric side always allows the acknowledge. On the compute side the fabric FIFO acknowledges only when
the decoder has drained it (see below), and the result FIFO acknowledges once the decoder's side has seen the
fabric reset, so that the result capture has marked the groups to discard before the result FIFO reopens.

Resets
------

``srf_reset_core`` synchronizes ``core_rst_n`` and delays it by seven ``core_clk`` cycles. The delayed reset is
registered once more in ``u_engine_reset`` for the top's compute logic.

The tiles take the reset through a registered tree of equal depth for every column. ``u_reset_channel`` sits at
the middle of the middle channel and takes the delay line's sixth stage, one cycle ahead of ``u_engine_reset``.
It drives one ``u_reset_tap`` per column, placed beside the column's ``u_reset_stage``, and each path is a full
cycle. ``u_reset_stage`` (``srf_reset_column``) samples its tap on the falling edge, half a cycle later, for the
two tiles of the column, so that the reset enters the tiles from a falling-edge launch like every other signal of
a channel. The tap has the same depth from the synchronizer as ``u_engine_reset``, so the top's compute registers
and every tile enter reset eight cycles after the synchronizer output falls and leave reset at the same edge, and
the row feed's frame counter, which holds phase 3 in reset as the tiles' counters do, stays aligned with every
tile.

=================================== ============ ================================================================
register                            clock edge   cycles from the synchronizer output to this register's output
=================================== ============ ================================================================
``u_reset_core`` delay, stage 6     rising       6
``u_reset_core`` delay, stage 7     rising       7
``u_reset_channel``                 rising       7
``u_engine_reset``                  rising       8
``g_column[c].u_reset_tap``         rising       8
``g_column[c].u_reset_stage``       falling      8.5
=================================== ============ ================================================================

``srf_reset_fabric`` synchronizes ``fab_rst_n``. In ``test_mode`` both synchronizers and the delay are bypassed by
a multiplexer, so the scan tools control the resets from the pins.

Compute-domain reset alone, counted from the fall of ``core_rst_n``:

=========================== ====================================================================================
event                       when
=========================== ====================================================================================
``fabric_ready`` low        third ``fab_clk`` edge at the latest, through ``srf_sync`` in the fabric domain and
                            one register (``compute_closed``); the result FIFO stops loading its output register
compute registers in reset  8 ``core_clk`` cycles after the compute synchronizer output falls (10 or 11 cycles
                            after the pin), so every beat accepted before is lost
offered result word         stays valid and stable until taken; no other word is loaded while closed
crossing FIFOs              both compute sides request a clear; the fabric sides acknowledge and clear
``fabric_ready`` high       once the compute side has left reset together with the tiles (10 ``core_clk``
                            cycles after ``core_rst_n`` rises) and both handshakes are complete; 12 ``fab_clk``
                            cycles after the rise in the simulation of the top
=========================== ====================================================================================

The port stays closed from the moment the fabric side sees the compute reset until both crossing FIFOs see the
compute side's clear request, and the handshakes then keep it closed until the compute side has left reset. A
result word loaded into the output register before the fabric side saw the reset can still be offered, at most
three ``fab_clk`` cycles after ``core_rst_n`` falls.

Fabric-domain reset alone, counted from the fall of ``fab_rst_n``:

=========================== ====================================================================================
event                       when
=========================== ====================================================================================
``fabric_ready``,           low from the third ``fab_clk`` edge at the latest, because every fabric register is
``result_valid`` low        reset by the synchronized reset; the result output register is cleared
clear request seen          the compute side sees both fabric sides' requests two or three ``core_clk`` cycles
                            later
discard                     from then until the request falls, the result capture marks every group already
                            committed, and every group committed meanwhile, to be discarded
drain                       the decoder keeps decoding the beats already in the fabric FIFO, which were taken
                            before the reset, and acknowledges once the FIFO has shown no beat for three cycles
cut packet                  at the acknowledge the decoder returns to waiting for a header; a cut group packet
                            sends a clear mark and is neither started nor counted
ports open                  once ``fab_rst_n`` has risen and both handshakes are complete; 8 ``fab_clk`` cycles
                            after the rise in the simulation of the top
=========================== ====================================================================================

A packet whose beats were all taken before ``fab_rst_n`` fell is therefore completed, and the first result word
after the reset belongs to the first group packet taken after it. A group packet that is committing when the
request is seen (last beat decoded, waiting for the walk) completes its commit before the acknowledge.

Packet decoder
--------------

The decoder takes one beat a cycle from the head of the fabric FIFO. A beat with bit 127 set is a header only in
state HEADER. Payload beats are counted, not inspected.

============== =====================================================================================================
state          action
============== =====================================================================================================
HEADER         drops beats until a header; types 4 to 7, and group sizes of 0 or above ``2 x TILES_PER_ROW x 4``,
               stay here, so the packet is dropped
WAIT_IDLE      holds a configuration, tree or particle header until the engine is idle (below)
CONFIGURATION  one write a beat: tile registers as configuration tokens, top registers directly, others ignored
TREE           beat 0 of node n to ``u_node_sram_low`` and beat 1 to ``u_node_sram_high`` at address n
PARTICLES      beat k to particle P + k
GROUP_BOX      box center, then half-widths
GROUP_LOAD     one load item a beat, accepted when the row feed takes it; the last load commits the group at
               once when the walk, the token queue and the descriptor queue can take it
COMMIT         waits for them, then hands the box to the walk, and in the same cycle queues the start token and
               the group descriptor
CLEAR          queues a clear token for a group packet cut by a fabric reset
============== =====================================================================================================

The engine is idle when the result capture holds no group descriptor (every committed group has had all its
result beats counted), the walk and the expander are not busy and the source FIFO is empty. Because a group's
end mark follows its last source, the tile pipelines then hold no source either. SRAM writes reach the macros in
the cycle that the beat is taken, with the beat as write data, and the SRAM address multiplexers select the
decoder only in its write cycles.

I-particle k of a group goes to row k mod 2, column (k div 2) mod ``TILES_PER_ROW`` and slot
(k div 2) div ``TILES_PER_ROW``, so that the loads of a group alternate between the rows and fill slot 0 of every
tile first. The load item's hop count is the column.

Row feed
--------

The frame counter holds phase 3 in reset and advances every cycle. Every item is prepared in a launch register at
a rising edge and launched from a falling-edge register in the same cycle, one per row, so that the first tile
captures it at the next rising edge.

======= =============================================================================================
phase   launch
======= =============================================================================================
0, 1, 2 at most one load, to the row that it names
3       one source-lane item to both rows: a token (configuration, start or clear mark) or, inside a
        group, a source or the end mark
======= =============================================================================================

Tokens wait in a four-entry queue and are sent in order between groups. A start token opens a group: the row feed
then sends the group's sources from the source FIFO, and on its end entry sends the end mark, but only once the
result capture has counted every beat of the group before. The next start mark can follow the end mark in the
next frame. Marks therefore always reach the tiles in the order start, sources, end.

Loads are accepted only while no start or clear token is queued and at least ``TILES_PER_ROW`` + 1 frames have
passed since the last start or clear mark was launched, so that no load reaches a shadow slot before that mark has
left the row's last tile. In the simulation of the top the first load of the next group leaves two cycles after
the mark leaves the last tile.

Result capture
--------------

Each row's beats from column 0 are captured at every rising edge into an arrival register and written into an
eight-entry skid buffer at the next edge. Ready is computed at a rising edge and launched toward the tile from a
falling-edge register. After the edge that lowers ready, up to five more beats can arrive: the one captured at
that edge, and four more while the falling-edge copy reaches the tile and the tile stops within three edges of
sampling it low. Ready is therefore high only while the buffer would hold at most two entries after the edge.

The capture takes one beat a cycle, from the row that holds one, alternating when both do, and writes it into the
result FIFO as a force word. Group descriptors (size N, sequence, discard flag) wait in a four-entry queue in
commit order. After 3N beats of the head group the capture writes its marker before taking any further beat, and
tells the row feed that the group is complete. Beats and markers of a group marked for discard are counted the
same way but not written.

Registers
---------

Every register is cleared by the compute-domain reset. Tile registers (``0x00`` to ``0x7f``) are not held in the
top. They leave as configuration items with the register address in the item's address field and the value's
bits ``[23:0]`` in its data field.

============= ======================== =======================================================================
address       register                 use
============= ======================== =======================================================================
``0x80-0x8f`` skip threshold, level L  ``skip_threshold[32L+31:32L]`` of the walk
``0x90-0x9f`` emit threshold, level L  ``emit_threshold[32L+31:32L]`` of the walk
none          tree size, 9 bits        Written by the decoder. It is zeroed when a tree packet's header finds
                                       the engine idle in WAIT_IDLE, before the payload is written, and when a
                                       fabric reset's clear acknowledge finds a tree header still waiting in
                                       WAIT_IDLE. It takes the packet's node count N when the last payload beat
                                       is taken.
============= ======================== =======================================================================

Scan
----

``scan_in[3:0]`` enters the north tile of column 0 and ``scan_in[7:4]`` the south tile, and each tile's
``scan_out`` feeds the next tile east. The chain ends of the last tiles and ``scan_in[11:8]`` are joined to
``scan_out`` at scan insertion, which also builds the top's own chains. Until then ``scan_out`` is held low.
