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

Result at a64d819
-----------------

The tile was built again in a working folder, with the stages of ae0448c from the global route on and the
hold-swap stage of a64d819. The global route ended at +4.8 ps at SS. On the routed tile, one path inside the bus
band still missed after the launcher swaps, from ``bus/phase[0]`` to ``bus/src_out[30]``, through a BUFx5 with 46
loads and an AO32x1 on 23 fF of wire (259 ps edge at the D pin). The hold-swap stage now also swaps cells along the
paths of setup misses to SLVT, where hold at FF keeps its target::

    hold_swap: 3 cells on 2 paths with max misses in slow to SLVT, 0 put back for min
    hold_swap: after the setup path swaps, slow setup wns 3.7 ps, tns 0.0 ps, hold wns 26.9 ps, tns 0.0 ps
    hold_swap: after the setup path swaps, fast setup wns 74.2 ps, tns 0.0 ps, hold wns 8.0 ps, tns 0.0 ps

``signoff run signoff/force_tile.toml -j 6`` on that tile passed every check except ``record``, whose figures in
``runs/signoff.csv`` are those of the 126.144 x 100 um tile of c5c5366::

    PASS  electrical   13 of 13 items passed
    PASS  slack        30 of 30 items passed
    FAIL  record       11 of 14 items passed
            fail core_area_um2: 11773, recorded as 12118 (within 242)
            fail die_area_um2: 12252, recorded as 12614 (within 252)
            fail wire_length_um: 1.9298e+05, recorded as 1.9753e+05 (within 3.95e+03)
    SIGNOFF FAIL force_tile (not signed off): 26 passed; failed: record

================================== ==================== ==================== ====================
figure                             98f6c74              ae0448c, 1st trial   a64d819
================================== ==================== ==================== ====================
setup at SS, sign-off              -4.2 ps (output)     -2.1 ps (internal)   +3.5 ps
hold at FF, sign-off               +8.1 ps              +8.0 ps              +8.0 ps
slew, sign-off                     63 pins over         passes               passes
cell area, sign-off                7,085.8 um2          7,081.9 um2          7,081.9 um2
utilization, sign-off              60.2%                60.6%                60.6%
power at TT, sign-off              15.08 mW             15.07 mW             15.07 mW
================================== ==================== ==================== ====================

The views of this tile (``make views-force_tile``) passed the model check at both corners, the worst arc at SS
2.0 ps from the netlist's timing (``src_out[37]``, clock to output), at the tolerance, and 1.0 ps at FF. None of
these runs is the closing ``make signoff``, which records the figures again.
