# Nunki-SRF

Nunki-SRF is the TreePM short-range force engine of an N-body accelerator, implemented on ASAP7 with a compute
clock of 1.06 GHz. The top level, `srf_engine`, holds a threaded octree of up to 256 nodes and 1,024 particles in
six 256x128 SRAMs, walks it for one group of i-particles at a time, and streams the accepted sources through two
rows of six identical hardened force tiles, `force_tile`. Each tile holds four i-particles and computes one FP24
interaction per cycle with exact 48-bit fixed-point accumulation, so results are bit-exact against the reference
model in any order. Trees, particles, groups and configuration arrive as packets on a 128-bit fabric port at
800 MHz, and forces leave on a 128-bit result port.

![srf_engine routed (release build continued at 32c6109): the top region with its six SRAMs on the west, two rows of six tiles, the keep-out on the south edge](runs/img/srf_engine-final.png)

![force_tile routed (release build of 360a681): the bus band and edge pins in the upper part, the interaction pipeline below](runs/img/force_tile-final.png)

## Status

**force_tile is signed off; srf_engine is not yet.** `signoff` is the project's sign-off, and only its SIGNOFF PASS
counts. Open items stand in `signoff/pending` with their figures and causes. Working runs that decided something
are recorded in `runs/` (`runs/runs.csv` is the table).

**force_tile.** The release build started at commit c9c9629 (`make signoff` in a clean clone with an empty
`build/`; the tile's flow is unchanged since commit 360a681) rebuilt the tile to GDS in about 50 minutes and gave
**SIGNOFF PASS force_tile: 26 passed** (not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals,
faults). Its final report: setup +3.0 ps at SS, hold +8.1 ps at FF, 7,091.4 um2 of cells, 58.5% utilization,
SLVT 2.5% of 50,624 cells, the same figures as the earlier release builds of 360a681 and d45d9eb.

**srf_engine, last routed layout.** The release build of a612dea, continued in a copy of its build folder at
commit 32c6109 (`runs/srf_engine-final-32c6109.rst`): the placement and tree of the release build, the global route
of 8873b44, detailed routing on 12 threads (3,967 s), the ECO and final stages of 32c6109; the inputs of
these stages equal those of 7d819ce but for one file name. Final report: setup +42.9 ps at SS, hold +1.9 ps at FF, skew 43.7 ps at SS
and 76.1 ps at FF by the tree's measure, 53,402 cells outside the tiles (SLVT 23.0%).

Its `signoff` run (`signoff run signoff/srf_engine.toml -j 8 --record`, 70 minutes): **every item of every check
passed**, 25 checks outright; slack, routing, drc and record were marked failed only because the pending list of
that commit still held their rows, under which nothing failed (verdict SIGNOFF FAIL, "remove the row"). The rows
are now removed and the top's figures are recorded in `runs/signoff.csv` (setup +42.9 ps, hold +1.8 ps, 235.7 mW at
TT on the workload). **No sign-off run with the new pending list has been made, so the top is not signed off**; the
next such run on this layout is expected to read SIGNOFF PASS, which only that run can show.

The project's checks on this layout (`make -k -j 2 checks checks-bad`, every bad input failing as it must): clock
skew passes, 79.3 ps at SS and 78.2 ps at FF over all 97,154 compute registers, tiles included; scan shift through
all 12 chains (98,298 flops), SLVT share (tile 2.5%, top 23.0%), tile utilization (58.9%) and channels (9.976 um
widest) pass; flat timing fails on one scan input at FF, -0.4 ps at `u_row_feed/north_bus[64]` in both modes,
which sign-off, timing the tiles by their views, does not see (setup +3.5 ps at SS; every hop passes, the worst hold
hop +12.3 ps at FF). That miss is the one row left in `signoff/pending`.

**The layout before it (release build of a612dea,** `runs/srf_engine-final-a612dea.rst`**).** Its sign-off passed 23
checks; slack was open on hold at FF (-14.1 ps from `scan_in[5]` into the west tile), and drc and routing were open
with 36,337 V1 enclosure and 29,085 M2 minimum-area markers: its ECO stage extracted the routed wires in the session
that then wrote its database, and `extract_parasitics` drops the router's patches (10 of 80,504 were left). Its flat
skew, 93.3 ps at SS, was the first to pass (102.1 ps on the layout of aebf547).

**srf_engine, this pass.** The changes behind these layouts (`runs/srf_engine-tree-grouped.rst`):

- The top's scan chains are stitched again with the flops of one clock net together (`flow/srf_engine/scan_stitch.tcl`).
  Stitched by location alone, neighbouring flops of the bit-sliced FIFOs and queues sat behind different clock
  gates, and the hold repair after the tree met 8,228 hold misses, nearly all on scan inputs, and stopped at its
  buffer limit (12,572). Grouped, it needed 847 buffers in the release build, and detailed routing took about
  1 h 05 min instead of 3 h 15 min.
- Late clock gates hang on one inverter-pair branch for each unit from the top tap, no longer on the top tap's own
  net, which their long wires had slowed to 270.6 ps at SS (sign-off's clock slew miss of aebf547 is gone).
- The tree builder's leaf buffers move to the centre of their registers.
- The global route stage levels the compute clock again on the routes (`flow/srf_engine/clock_balance.tcl`), the
  column register chains at both corners and both ways (54e0672).
- The tiles' scan inputs get hold stages up to a 35 ps margin at FF at the global route (8873b44); the ECO's swaps
  keep an 8 ps hold margin (b9161f8).
- The routed wires are extracted in a step of their own, so that the ECO's database keeps the router's patches
  (32c6109).

None of these layouts was built from an empty folder in one `make signoff`: the layout of 32c6109 reuses the
release build's placement and tree, whose stages the later commits do not change. From an empty folder the whole
`make signoff` now takes about 5 hours on this machine (tile 50 minutes, top about 2 h 45 min, the top's sign-off
70 minutes), by the stage times of these builds.

| target | specification | measured | run |
|---|---|---|---|
| compute clock, setup at SS | 943 ps, 5% derates, 25 ps uncertainty | tile +3.0 ps; top +42.9 ps routed and in sign-off, +3.5 ps flat | tile: release build of c9c9629; top: layout of 32c6109, sign-off and `make checks` |
| hold at SS and FF | 8 ps uncertainty | tile +8.1 ps at FF; top +1.8 ps at FF in sign-off, -0.4 ps flat (one scan input) | same |
| fabric ports | 500 ps in, 560 ps out on fab_clk, from the mean arrival | constrained; `signoff --early` passes sdc, constrained and exceptions | `make ci` (ci-early) |
| clock skew | at most 100 ps, tiles included | 79.3 ps at SS, 78.2 ps at FF (flat, every compute register) | `make checks`, layout of 32c6109 |
| SLVT share | at most 32% of cells at each level | tile 2.5%, top 23.0% | `make checks`, layout of 32c6109 |
| tile utilization | 60% | 58.5% (final report), 58.9% by the project's check | release build of a612dea (tile started at c9c9629) |
| channels | at most 10 um, keep-out gap aside | 9.976 um widest | `make checks` |
| routing layers | tile M1-M5, top M1-M7, M8-M9 power only | tile routed on M2-M5, top on M2-M7 | release builds |
| static IR drop | 3% per rail (tile 0.5%, top 2.5%) | tile 0.12% at its own pins; top 0.95% (VDD) from the bump points | sign-off of each level (top: layout of a612dea) |
| tile power | no limit | 15.05 mW at TT (sign-off) | sign-off of `force_tile` |
| walk step | at most 9 cycles | 8 cycles, held by an assertion in the RTL | bench runs of `srf_engine` |
| tile-to-tile hop | exactly one cycle | one cycle in the bench; every hop passes in flat timing | `force_tile_tb +test=hop`, `make checks` |
| sustained throughput | at least 75% of peak | 96.5% of 12 interactions a cycle (model estimate 96.4%) | `srf_engine_tb +test=workload` |
| size | about 466,000 placed cells | tile 50,624 cells; top 53,402 cells outside the tiles; 574,778 over all levels in sign-off; 12 tiles, chosen as nearest | `make checks` and sign-off, layout of 32c6109 |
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
