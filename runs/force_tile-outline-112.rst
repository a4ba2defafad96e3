Tile at 112.1 um tall and 60%
=============================

The release build of c5c5366 left the tile at 58.4% of a 126.144 x 100 um outline, which made the die 1,091 x
215.5 um, 5.1 times as wide as tall, against the specification's rectangle of about four. The tile is now 112.1 um
tall, and the allowance for tree, hold and repair cells is 10% (``TILE_GROWTH``), down from 13%, since those cells
came to 10.3% of the scan-swapped area in that build. This run built the tile of 5520dfd to its views in the
working folder, one stage after the other as ``make force_tile-final`` runs them.

::

    floorplan: scan-swapped cell area 6415.5 um2 with 7354 flops, synthesis buffers 408.9 um2 more
    floorplan: core area needed 11761.8 um2 at 0.60 utilization with 10% growth
    floorplan: outline 109.296 x 112.100 um, core 107.136 x 109.890 um, 407 rows

The bus band now runs from y = 65.100 to 103.308 um. At placement the worst path is the channel input
``src_in[129]`` into ``bus/source_item[129]``, where the 100 um tile's worst was ``res_out[6]``. The global route
repairs to -3.7 ps on the same kind of path (``src_in[97]``, captured 64 ps before the port registers' mean
clock at SS, early derate included), and detailed routing recovers it, as it did at the old outline.

================================== ==================== ====================
figure                             126.144 x 100 um     109.296 x 112.1 um
================================== ==================== ====================
setup at placement (SS)            +13.2 ps             +5.9 ps
setup after global route repair    -1.3 ps              -3.7 ps
final setup at SS                  +3.0 ps              +2.9 ps
final hold at FF                   +8.1 ps              +8.1 ps
detailed route                     0 violations         0 violations, 1,655 s
cell area, final report            7,091.4 um2          7,085.1 um2
utilization (own check)            58.5%                60.2% (59% to 61%)
SLVT share                         2.5%                 2.1%
core_clk insertion at SS (mean)    251.5 ps             245.3 ps
================================== ==================== ====================

The hold stage kept one of three path swaps, and its session then printed a setup of -1,105.7 ps at SS, with
STA-1111 warnings that the FF and SS Liberty of ``XOR2xp5_ASAP7_75t_R`` disagree on an arc. The same database
read again, with the routed SPEF at both corners, gives +2.9 ps at SS, as the final report does, so the figure is
the session's and not the layout's. The final setup keeps all but 0.1 ps of the old margin.
