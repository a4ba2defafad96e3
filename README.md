# Nunki-SRF

Nunki-SRF is the TreePM short-range force engine of an N-body accelerator, implemented on ASAP7 with a compute
clock of 1.06 GHz. The top level, `srf_engine`, holds a threaded octree of up to 256 nodes and 1,024 particles in
six 256x128 SRAMs, walks it for one group of i-particles at a time, and streams the accepted sources through two
rows of six identical hardened force tiles, `force_tile`. Each tile holds four i-particles and computes one FP24
interaction per cycle with exact 48-bit fixed-point accumulation, so results are bit-exact against the reference
model in any order. Trees, particles, groups and configuration arrive as packets on a 128-bit fabric port at
800 MHz, and forces leave on a 128-bit result port.

![srf_engine routed (release build of a612dea): the top region with its six SRAMs on the west, two rows of six tiles, the keep-out on the south edge](runs/img/srf_engine-final.png)

![force_tile routed (release build of 360a681): the bus band and edge pins in the upper part, the interaction pipeline below](runs/img/force_tile-final.png)

## Status

**force_tile is signed off; srf_engine is not.** `signoff` is the project's sign-off, and only its SIGNOFF PASS
counts. Open items stand in `signoff/pending` with their figures and causes. Working runs that decided something
are recorded in `runs/` (`runs/runs.csv` is the table).

**force_tile.** The release build started at commit c9c9629 (`make signoff` in a clean clone with an empty
`build/`; the tile's flow is unchanged since commit 360a681) rebuilt the tile to GDS in about 50 minutes and gave
**SIGNOFF PASS force_tile: 26 passed** (not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals,
faults). Its final report: setup +3.0 ps at SS, hold +8.1 ps at FF, 7,091.4 um2 of cells, 58.5% utilization,
SLVT 2.5% of 50,624 cells, the same figures as the earlier release builds of 360a681 and d45d9eb.

**srf_engine, last routed layout.** The release build of commit a612dea (`runs/srf_engine-final-a612dea.rst`) is the
latest top that reached GDS and `signoff`: routed in 1 h 05 min on 12 threads with 0 violations after six passes,
ECO, fill, extraction and GDS done; final report setup +39.6 ps at SS, hold -16.5 ps at FF on the west tiles' scan
inputs, 53,410 cells outside the tiles (SLVT 23.0%). Its `signoff` run:

| check | result on the layout of a612dea |
|---|---|
| size, design, bench, structure, equiv, coverage, crossings, placement, gatesim, rtl, mutants, lvs, grid, power, electrical, parasitics, corners, macros, ir, constrained, sdc | pass |
| clocks | every item passes (the clock slew miss of aebf547 is gone); fails only on its pending row, now removed |
| slack | open: hold at FF -14.1 ps from `scan_in[5]` into `g_column[0].u_tile_south`, -6.0 and -1.3 ps on two more west-tile scan inputs, -1.3 and -0.6 ps from `fabric_data[94]`; -1.5 ps at SS on the first |
| antenna | not applicable (the kit has no antenna rules) |
| exceptions | pass (23 exceptions, each with its reason) |
| levels | the tile's sign-off passes in the same build; fails only on its pending row, now removed |
| drc | open: V1.M2.EN.2 36,337, M3.S.6 2,621, M2.S.6 381 and V1.S.3 8 markers in the 484 windows drawn |
| routing | open: 29,085 M2 and 2,305 M3 minimum-area markers, 4,085 corner-spacing markers on M2 to M5, a few end-of-line markers |
| record | open: `runs/signoff.csv` has no row for the top yet |

Verdict: SIGNOFF FAIL srf_engine (23 passed; failed: clocks, levels, only on their stale pending rows; open:
routing, drc, slack, record). Power 235.7 mW at TT on the workload, IR drop 0.95% (VDD) and 0.82% (VSS), 574,778
cells over all levels. The drc and routing markers come from the ECO stage, which extracted the routed wires in the
session that then wrote its database: `extract_parasitics` drops the router's patch wires, and the database kept
10 of the routed database's 80,504 patch rectangles. Commit 32c6109 extracts in a session of its own (the ECO's
output on the same routed database then keeps all 80,504); whether the corner-spacing markers go with the patches is
not yet known.

The project's checks on that layout (`make -k -j 2 checks checks-bad`, every bad input failing as it must): clock
skew **passes** for the first time, 93.3 ps at SS and 69.3 ps at FF over all 97,154 compute registers, tiles
included (102.1 and 80.3 ps on the layout of aebf547); scan shift through all 12 chains (98,298 flops), SLVT share
(tile 2.5%, top 23.0%), tile utilization (58.9%) and channels (9.976 um widest) pass; flat timing fails on hold at
FF, -9.6 ps in func and -5.9 ps in shift at the tile chain head behind `scan_in[5]`, the path of the slack miss
(setup +3.7 ps and hold +1.0 ps at SS; every tile-to-tile hop passes).

The earlier layout of aebf547 had passed the same checks but for clocks (slew at TT 104.4 ps on 47 pins behind the
decoder's half gate), slack (hold -0.7 ps at FF) and the flat skew (102.1 ps at SS); its drc, routing, levels and
record never reported (`runs/srf_engine-tree-pairs.rst`).

**srf_engine, this pass.** The changes behind the layout of a612dea (`runs/srf_engine-tree-grouped.rst`):

- The top's scan chains are stitched again with the flops of one clock net together (`flow/srf_engine/scan_stitch.tcl`).
  Stitched by location alone, neighbouring flops of the bit-sliced FIFOs and queues sat behind different clock
  gates, and the hold repair after the tree met 8,228 hold misses, nearly all on scan inputs, and stopped at its
  buffer limit (12,572). Grouped, it needed 847 buffers in the release build, and detailed routing took 1 h 05 min
  instead of 3 h 15 min.
- Late clock gates hang on one inverter-pair branch for each unit from the top tap, no longer on the top tap's own
  net, which their long wires had slowed to 270.6 ps at SS.
- The tree builder's leaf buffers move to the centre of their registers: the leaf behind the decoder's half gate
  had stood 60 um from its 13 registers (96 to 114 ps at SS).
- The global route stage levels the compute clock again on the routes (`flow/srf_engine/clock_balance.tcl`).

**Next layout, not yet signed off.** Four later commits answer the misses of a612dea: the column register chains
are levelled at both corners and both ways at the global route (54e0672; they were the latest registers at SS),
the tiles' scan inputs get hold stages up to a 35 ps margin at FF at the global route (8873b44), the ECO's swaps
keep an 8 ps hold margin (b9161f8), and the routed wires are extracted in a step of their own so that the ECO's
database keeps the router's patches (32c6109). A continuation of the release build in a copy of its folder, with
the placement and tree unchanged, ran the global route of 8873b44: skew 41.4 ps at SS and 65.2 ps at FF, setup
+0.8 ps at SS and hold +9.8 ps at FF after the repair, every west-tile scan input at +35.7 to +47.6 ps at FF after
one or two BUFx2 stages. A first detailed route of it, on 6 threads beside the sign-off, was stopped by the kernel
for lack of memory (25 GB beside the sign-off's 15 GB on a 47 GB machine); the second, on the usual 12 threads
after the sign-off had ended, was in its fourth pass when this was written, so no routed figure of it exists yet.

| target | specification | measured | run |
|---|---|---|---|
| compute clock, setup at SS | 943 ps, 5% derates, 25 ps uncertainty | tile +3.0 ps; top +39.6 ps routed, +3.7 ps flat | tile: release build of c9c9629; top: release build of a612dea, final report and `make checks` |
| hold at SS and FF | 8 ps uncertainty | tile +8.1 ps at FF; top -14.1 ps at FF in sign-off, -9.6 ps flat, on the west tiles' scan inputs | same, and sign-off |
| fabric ports | 500 ps in, 560 ps out on fab_clk, from the mean arrival | constrained; `signoff --early` passes sdc, constrained and exceptions | `make ci` (ci-early) |
| clock skew | at most 100 ps, tiles included | 93.3 ps at SS, 69.3 ps at FF (flat, every compute register) | `make checks`, release build of a612dea |
| SLVT share | at most 32% of cells at each level | tile 2.5%, top 23.0% | `make checks`, release build of a612dea |
| tile utilization | 60% | 58.5% (final report), 58.9% by the project's check | release build of a612dea (tile started at c9c9629) |
| channels | at most 10 um, keep-out gap aside | 9.976 um widest | `make checks` |
| routing layers | tile M1-M5, top M1-M7, M8-M9 power only | tile routed on M2-M5, top on M2-M7 | release builds |
| static IR drop | 3% per rail (tile 0.5%, top 2.5%) | tile 0.12% at its own pins; top 0.95% from the bump points | sign-off of each level |
| tile power | no limit | 15.05 mW at TT (sign-off) | sign-off of `force_tile` |
| walk step | at most 9 cycles | 8 cycles, held by an assertion in the RTL | bench runs of `srf_engine` |
| tile-to-tile hop | exactly one cycle | one cycle in the bench; every hop passes in flat timing | `force_tile_tb +test=hop`, `make checks` |
| sustained throughput | at least 75% of peak | 96.5% of 12 interactions a cycle (model estimate 96.4%) | `srf_engine_tb +test=workload` |
| size | about 466,000 placed cells | tile 50,624 cells; top 53,410 cells outside the tiles; 12 tiles, chosen as nearest | `make checks`, release build of a612dea |
| function | bit-exact against the model | both benches pass, and on both final netlists (gatesim) | sign-off |
| scan | every flop in a chain, chains shift | every chain shifts on the routed netlists | `make checks` |
| reset | no control output unknown after reset | none, at both levels, in a four-state simulation | `make checks-ci` |

The locked sign-off limits for the cell counts (56,000 for the tile, 36,000 for the top) are twice the
requirements' planned figures; `size` passes against the locked figures, and no pending row stands for it.

The RTL is frozen at commit 0bbc634: none of the misses above called for an RTL change. A later RTL change needs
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
