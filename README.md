# Nunki-SRF

Nunki-SRF is the TreePM short-range force engine of an N-body accelerator, implemented on ASAP7 with a compute
clock of 1.06 GHz. The top level, `srf_engine`, holds a threaded octree of up to 256 nodes and 1,024 particles in
six 256x128 SRAMs, walks it for one group of i-particles at a time, and streams the accepted sources through two
rows of six identical hardened force tiles, `force_tile`. Each tile holds four i-particles and computes one FP24
interaction per cycle with exact 48-bit fixed-point accumulation, so results are bit-exact against the reference
model in any order. Trees, particles, groups and configuration arrive as packets on a 128-bit fabric port at
800 MHz, and forces leave on a 128-bit result port.

![srf_engine routed (release build of aebf547): the top region with its six SRAMs on the west, two rows of six tiles, the keep-out on the south edge](runs/img/srf_engine-final.png)

![force_tile routed: the bus band and edge pins in the upper part, the interaction pipeline below](runs/img/force_tile-final.png)

## Status

The design is not signed off; `force_tile` is, on its layout of commit 360a681. Both levels have been taken to GDS and through `signoff` in a release build (a
clean clone with an empty `build/`): `make signoff` at commit aa2cd43, continued at 369d1ef, whose layout stages
are those of aa2cd43 (369d1ef renews only the bump points of the sign-off configuration). The RTL is that of
commit 0bbc634. The top's sign-off configuration and bench were then mended (d9af434) and the checks they
touch run again on the same layout. Later commits change the flow for the next build (below); of those, only
the tile has been built, in a second release build at commit 360a681. Working runs that decided something are
recorded in `runs/`.

**force_tile**, release build of 369d1ef: routed, streamed, 58.4% (58.7% by the project's check), setup +3.9 ps
at SS and hold +2.3 ps at FF; `signoff` SIGNOFF OPEN, 25 checks passed and `electrical` open: 31 pins over the FF
slew limit, worst 332.3 ps, on one placement buffer's net. Its figures are in `runs/signoff.csv`.

**force_tile**, release build of 360a681 (20% slew margins and a second repair round at global route, path
swaps in the ECO stage): routed with 0 violations, hold +8.1 ps at FF and setup +3.0 ps at SS after the ECO
swaps. Its `signoff` run passed every check, `electrical` (the 332 ps miss) among them, and `record` (figures
within 2% of `runs/signoff.csv`); the verdict read SIGNOFF FAIL only because the pending list of that commit still
held the electrical row, which commit 511ccf1 removed. `signoff run signoff/force_tile.toml -j 8` at commit f75aa52
on the same layout then gave **SIGNOFF PASS force_tile: 26 passed** (not applicable: lock, frozen, macros, antenna,
rebuilt, levels, goals, faults). That layout is the tile's: the top has not yet been built on it.

**srf_engine**, release build of 369d1ef: routed in 3 h 00 min on 12 threads with 0 violations after seven
passes (`runs/srf_engine-route-release.rst`), ECO, fill, extraction and GDS done. Final report: setup +13.1 ps
at SS, hold -2.0 ps at FF on one path from `fabric_data[7]`, skew 72.5 ps SS and 63.4 ps FF by the tree's
measure (each tile at its mean insertion), 168,756 um2 of cells. `signoff` on this layout:

| check | result |
|---|---|
| size, design, bench, coverage, mutants | pass |
| structure, equiv, rtl, crossings, gatesim, power | failed in the first run on configuration and bench alone; pass with those of d9af434 |
| placement, grid, parasitics, corners, macros, clocks, sdc, constrained, exceptions | pass |
| antenna | not applicable (the kit has no antenna rules) |
| lvs | 155 M4 wire ends at one SRAM's pin edge missing from the GDS; the DEF rewrite of d5b49fe rewrites those 155 ends, and lvs on a GDS streamed with it had not ended at the end of the session |
| slack | hold -1.0 ps at FF in both modes, one endpoint (`fabric_data[7]`); every other item passes |
| electrical | slew over 320 ps: 46 pins at SS, 32 at TT, 53 at FF, worst 355 ps |
| ir | failed first with the old bench in its activity run; with that of d5b49fe, 0.95% (6.7 mV), pass |
| drc, routing, levels, record | had not reported at the end of the session |

The project's own checks on the routed databases of that build (`make checks checks-bad`, every bad input seen to
fail): scan shift through every chain PASS (tile 4 chains, 7,354 flops; top 12 chains, 98,298 flops through the
tiles); SLVT share PASS (tile 2.5%, top 20.2%); tile utilization PASS (58.7%); channels PASS (widest 9.976 um);
flat timing FAIL (hold -1.0 ps at FF, the path above; every tile-to-tile hop passes); clock skew FAIL (158.0 ps at
SS and 125.5 ps at FF over every compute register, tiles included: the top's own registers spread 155 ps, each
tile 74 to 79 ps in place against 34.6 ps alone, and column 3 arrives about 50 ps after column 0).

| target | specification | measured | run |
|---|---|---|---|
| compute clock, setup at SS | 943 ps, 5% derates, 25 ps uncertainty | tile +3.9 ps (369d1ef) and +3.0 ps (360a681); top +13.1 ps routed, +11.4 ps flat | release builds, sign-off and `make checks` |
| hold at SS and FF | 8 ps uncertainty | tile +2.3 ps (369d1ef) and +8.1 ps (360a681) at FF; top -2.0 ps at FF alone, -1.0 ps in sign-off and flat | release builds |
| fabric ports | 500 ps in, 560 ps out on fab_clk, from the mean arrival | constrained; `signoff --early` passes sdc, constrained and exceptions | `make ci` (ci-early) |
| clock skew | at most 100 ps, tiles included | 102.1 ps at SS, 80.3 ps at FF (flat, every compute register; 158.0 and 125.5 ps on the layout of 369d1ef) | `make checks`, release build of aebf547 |
| SLVT share | at most 32% of cells at each level | tile 2.5%, top 20.2% | `make checks` |
| tile utilization | 60% | 58.7% | `make checks` |
| channels | at most 10 um, keep-out gap aside | 9.976 um widest | `make checks` |
| routing layers | tile M1-M5, top M1-M7, M8-M9 power only | tile routed on M2-M5, top on M2-M7 | release build |
| static IR drop | 3% per rail (tile 0.5%, top 2.5%) | tile 0.12% at its own pins; top 0.95% from the bump points | sign-off of each level |
| tile power | no limit | 15.0 mW at TT (sign-off) | sign-off of `force_tile` |
| walk step | at most 9 cycles | 8 cycles, held by an assertion in the RTL | bench runs of `srf_engine` |
| tile-to-tile hop | exactly one cycle | one cycle in the bench; every hop passes in flat timing | `force_tile_tb +test=hop`, `make checks` |
| sustained throughput | at least 75% of peak | 96.5% of 12 interactions a cycle (model estimate 96.4%) | `srf_engine_tb +test=workload` |
| size | about 466,000 placed cells | tile 50,432 cells; top 59,940 cells outside the tiles; 12 tiles, chosen as nearest | `make checks` (SLVT count) |
| function | bit-exact against the model | both benches pass, and on both final netlists (gatesim) | sign-off |
| scan | every flop in a chain, chains shift | every chain shifts on the routed netlists | `make checks` |
| reset | no control output unknown after reset | none, at both levels, in a four-state simulation | `make checks-ci` |

Open items stand in `signoff/pending` with their figures. What changed in this pass, each with the run behind it:

- The top's sign-off configuration renews its bump points (the die grew with the tile) and declares scan
  insertion, the reserved result bits and the clock and reset crossings; the top's bench judges `scan_out` for X
  only, as the interface leaves it undefined in functional mode after insertion (it had failed every run on the
  final netlist).
- The DEF wire-end rewrite also handles paths that start with a short zero-extension step (lvs on the top).
- The tile's global route repairs with 20% slew and capacitance margins and a second round on the new routes
  (`runs/force_tile-grt-margins.rst`); the top's global route takes the same margins (not yet built).
- The ECO stages share one swap procedure and also swap cells along the data path of hold misses that no flop
  swap reaches (not yet in a top build).
- The top's GDS stage rewrites a copy of the DEF, so that its input keeps its content stamp.

**srf_engine**, release build of aebf547 (a clean clone: the tile of 360a681, the top from synthesis on the
layout stages of bded7fb, whose clock tree is that of 95bbca0, and the ECO stage of aebf547): the compute clock's
trunk, branches and delay elements are inverter pairs, each column and each early leaf is levelled, SRAMs have
their own clock drivers, and late clock gates move onto the top tap (`runs/srf_engine-tree-pairs.rst`). Routed
in 3 h 15 min on 12 threads with 0 violations after eight passes, ECO, fill, extraction and GDS done. Final
report: setup +43.9 ps at SS, hold -1.5 ps at FF on three endpoints (the scan input of
`g_column[0].u_tile_south`, two walk-queue entries), 169,030 um2 of cells, skew 90.9 ps at SS and 69.3 ps at FF
by the tree's measure, where the columns came 40.1 ps apart on the routed wires against 11.7 ps at the tree
stage. The tile's `signoff` in the same build gave **SIGNOFF PASS force_tile: 26 passed**. The top's `signoff`
was still running when this was written. Its results so far, at commit aebf547 with that commit's pending list:
size, design, bench, structure, equiv, coverage, crossings, placement, gatesim, rtl, mutants, parasitics, corners,
grid, power, constrained, exceptions, sdc, ir and macros pass; electrical and lvs pass every item and fails only because the
pending list still held their rows, which are now removed (lvs on the GDS with the wire-end rewrite of d5b49fe); slack is open on hold -0.7 ps at FF on two walk-queue
endpoints (-0.9 ps in all); clocks fails on clock slew at TT, 104.4 ps against 60 ps on 47 pins behind the
decoder's half gate. drc, routing, levels and record had not reported. The project's checks on this
layout (`make -j 2 checks`): scan shift, SLVT share (tile 2.5%, top 19.3% of 63,581 cells), tile utilization
(58.9%) and channels (9.976 um) pass; flat timing fails on the same -0.7 ps hold at FF (setup +1.2 ps at SS);
clock skew fails at 102.1 ps at SS (80.3 ps at FF) against 100 ps, down from 158.0 ps, with the columns 40 ps
apart on the routed wires. The figures of the earlier layout follow.

**Next build, not yet run.** The commit after d45d9eb changes the top's clock stages, and no build has run them
yet, so no figure above comes from them. The global route stage levels the compute clock again on the routed
wires (`flow/srf_engine/clock_balance.tcl`): each column's tap, each leaf of the top's tree (raised to the 90th
percentile of the leaves' mean arrivals rather than to their mean, since the routed top of aebf547 spread 35 ps
below its mean and 56 ps above), the top tap against the tiles, and each column's register chain. Both that stage
and the tree stage also step up the driver of any clock net whose slowest edge at SS exceeds 80 ps, to meet the
60 ps limit on clock pins at TT that sign-off holds the decoder's half gate to. A first try of the tree stage (commit 251aebd, on the tile's clock-tree views, in a working build) ran to its end: the slew repair, then placed after the levelling, sized up 33 drivers and left the tree stage's skew at 80.6 ps at SS (57.2 ps on bded7fb's tree stage), and 16 clock nets stayed over 80 ps at SS, the worst the top tap's own net `clock_top_10_clock` at 270.6 ps, which the late clock gates moved onto it load with long wires, and the fabric clock's port net at 147.5 ps. With the repair moved before the levelling (527ad07) the tree stage read 78.8 ps at SS and 52.9 ps at FF, so the order was not the cause; both tries used the tile's clock-tree views, not the final views behind the 57.2 ps, so the two figures are not yet comparable and the cause of the rise is not known. The global route stage has not run. The shared editing procedures moved to
`flow/srf_engine/clock_edit.tcl`. A clean release build of d45d9eb (`make signoff` in a fresh clone with an empty `build/`) rebuilt the tile to GDS and gave **SIGNOFF PASS force_tile: 26 passed** (setup +3.0 ps at SS, hold +8.1 ps at FF, 15.05 mW, `record` within 2% of `runs/signoff.csv`); its top, on the tree stage of d45d9eb, had reached the clock tree when this was written.

The RTL is frozen at commit 0bbc634: none of this pass's misses called for an RTL change. A later RTL change needs
a reason from a report, a review or a failing test.

## Layout of the repository

| path | contents |
|---|---|
| `doc/` | the specification (reStructuredText): plan, interface, model, tile, walk, top, floorplans, constraints, verification, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking benches of both levels |
| `model/` | the bit-exact NumPy reference model, the throughput estimate and the case generator |
| `tests/cases/` | bench cases written by `make model` |
| `tests/cases/formal/` | proofs for the surviving mutants: miters, SymbiYosys tasks and the patches that make each mutated copy |
| `constraints/` | SDC of each level and mode |
| `flow/` | ORFS synthesis settings and the Tcl stages of each level |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | the table of runs, a record of each run that decided something, and layout pictures |

## Building and testing

The machine needs OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`,
SymbiYosys with Yices, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the `signoff` command, which is
the project's sign-off.

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs: lint, the four-state reset check, the DEF wire-end rewrite against its case, the benches, coverage and mutants of both levels through `signoff`, the proofs for the top's surviving mutants, the tile from synthesis through placement, the top's synthesis, `signoff --early` on both, and the floorplan check, which must also fail on a bad database |
| `make signoff` | the tile from synthesis to GDS and its views, then `signoff` on the tile beside the top's flow to GDS and `signoff` on the top, then the project's own checks on the routed databases and on their bad inputs (`make checks checks-bad`) |
| `make mutant-proofs` | the proofs that the top's surviving mutants cannot change an output under legal inputs, each with a variant that must fail, under `build/formal/` (about one minute on three threads) |
| `make model` | the model's self-checks and every bench case |
| `make force_tile-final` | the tile to its routed database, GDS, parasitics and its views for the top |
| `make srf_engine-final` | the top to its routed database and GDS, with the tile's views |
| `make checks` | scan shift, SLVT share, tile utilization, channel widths, flat timing and skew on the routed databases (`CHECKS_STAGE=3_place` for the placed ones); `make checks-bad` runs each on its bad input |

Build products go under `build/`. The checks are described in the specification's chapter on project checks.
