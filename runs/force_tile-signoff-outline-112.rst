Sign-off of the tile at 109.296 x 112.1 um
==========================================

A clean clone of 98f6c74 with an empty ``build/`` ran ``make signoff``. Its tile equals the one of the run record
*Tile at 112.1 um tall and 60%*, stage for stage. The tile's sign-off failed two checks::

    FAIL  electrical   7 of 13 items passed, 119 s
            fail slew/func/SS: 63 pins over; worst bus/_2164_/A2 0.3689 ns (at most 0.32)
            fail slew/func/FF: 79 pins over; worst bus/_2164_/A2 0.3925 ns (at most 0.32)
    FAIL  slack        29 of 30 items passed, 119 s
            fail output_setup/func/SS: -0.004198 ns (at least 0), bus/src_out[85]$_DFF_N_/QN to src_out[85]
    SIGNOFF FAIL force_tile (not signed off): 24 passed; failed: slack, electrical

Its figures: 7,085.8 um2 of cells in a core of 11,773 um2 (60.2%), 15.08 mW at TT, hold +8.1 ps.

Slew
----

Every pin over the limit is a load of ``bus/net2072``, one ``BUFx10_ASAP7_75t_L`` near the west edge that drives 119
select inputs across the bus band (40 to 67 fF of pins, 19.5 fF of routed wire). The global route's first design
repair had passed it, but its hold buffers and incremental routes left it at 305 ps on the global routes, and the
second round repaired timing only. The second round now repairs the design first, with the same 20% margins. On
the tile's global route it then found 2 slew violations and inserted 2 buffers.

Output setup
------------

The output budget counts from the register at the mean clock arrival, which ``at_mean_arrival`` finds when the
constraints are read. The flow read them before the SPEF, and so counted from a register 7 ps later at SS than
the one that sign-off finds with extracted wires. The flow read +2.9 ps on ``src_out[85]`` where sign-off read
-4.2 ps. Read again after the SPEF, the same database gives -4.05 ps, and its hold-swap stage can now see the miss.
The constraints are now read again over the global routes, after the SPEF in the hold-swap stage and in the final
report. The global route then ended at +4.8 ps at SS, against -3.7 ps before.
