srf_engine: placement after the walk and reset changes
=====================================================

``make srf_engine-placed`` on the RTL of commit d336231 (and the decoder's two-branch commit transition of
efd8711) placed the top with the tile's views from its clock-tree database, so that every path into and out of a
tile is timed against the tile's Liberty at SS (mean insertion 239 ps in that view). The run took about 20
minutes on 4 threads, 601 s of it in global placement and 298 s in the power grid's check.

Changes
-------

The first placement (``srf_engine-place-first``) missed by 465 ps on three causes. Each was fixed in the RTL:

================================== ===================================================================
cause                              change
================================== ===================================================================
box test, context update and       the threshold compare runs in carry-save form in the stage before
work queue write in one cycle      the decision, the queue's entries have their own clock gates so a
                                   write no longer drives about 1,000 enables, and the queue head is a
                                   register; the walk step stays at 8 of its 9 cycles
half-cycle reset path up to        a posedge channel register ``u_reset_channel`` at the middle of the
730 um to the column registers     middle channel and a posedge tap ``g_column[c].u_reset_tap`` beside
                                   each falling-edge ``u_reset_stage``; the column path leaves the
                                   reset delay line one stage earlier, so every latency is unchanged
fabric FIFO show-ahead read        the next two entries are copied into two slots, read through a
multiplexer fanning out unbuffered multiplexer with a registered select
================================== ===================================================================

The placement script places the channel register at the middle of the channel and each tap 3 um east of its
column's falling-edge register. It also moves with each column register the buffers that the timing-driven placer
puts on its output net outside the register's module, which had stayed where the register first stood.

An intermediate run with the compare split one carry-save level later, and the taps left where the global placer
put them, reached -128.4 ps, its worst path from ``g_column[5].u_reset_tap`` through four BUFx16 wire buffers.

Result
------

From ``logs/3_place.log``::

    u_node_sram_high/u_macro/wd_in[3] (fakeram_256x128)  868.00  805.22   62.78 (MET)
    u_row_feed/g_token[1].value[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  874.32  803.14   71.19 (MET)
    worst slack max 62.8
    tns max 0.0
    worst slack min 20.3

============================ ==================== ===================== ======================
figure                       srf_engine-place-    intermediate          this run
                             first
============================ ==================== ===================== ======================
setup WNS at SS              -465.1 ps            -128.4 ps             +62.8 ps
setup TNS                    -360.1 ns            -2.45 ns              0
hold WNS at SS               +34.3 ps             +23.3 ps              +20.3 ps
tile paths                   untimed              timed                 timed
cells, taps aside            46,481                                     46,873
top region utilization       15.3%                                      15.6%
max legalization move        27.8 um                                    32.6 um
floorplan check              27 of 27                                   27 of 27
============================ ==================== ===================== ======================

The worst path now runs from the fabric FIFO's slot select through the write-data multiplexer to the node SRAM's
write data on the far side of the top region. The floorplan check first failed its SRAM orientation item on this
database: it counted the SRAMs' clock pin, which the kit's LEF declares as a signal, and so every register of the
domain as a user of each SRAM. It now leaves the clock pin out, and passes.

Not checked
-----------

Clocks are ideal and the parasitics are placement estimates. Hold with a built tree, the fast corner and the routed
tile's final views come with the clock tree and routing stages.
