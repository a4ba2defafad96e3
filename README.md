# Nunki-SRF

Nunki-SRF is the TreePM short-range force engine of an N-body accelerator, implemented on ASAP7 with a compute
clock of 1.06 GHz. The top level, `srf_engine`, holds a threaded octree of up to 256 nodes and 1,024 particles in
six 256x128 SRAMs, walks it for one group of i-particles at a time, and streams the accepted sources through two
rows of six identical hardened force tiles, `force_tile`. Each tile holds four i-particles and computes one FP24
interaction per cycle with exact 48-bit fixed-point accumulation, so results are bit-exact against the reference
model in any order. Trees, particles, groups and configuration arrive as packets on a 128-bit fabric port at
800 MHz, and forces leave on a 128-bit result port.

![srf_engine routed at 956.448 x 239.220 um (working build of 420fbc0): the top region with its six SRAMs on the west, two rows of six tiles, the keep-out on the south edge](runs/img/srf_engine-final.png)

## Status

**Release 1.0 is not signed off.** `signoff` is the project's sign-off, and only its SIGNOFF PASS counts. The last
layout that passed at both levels, with the project's checks, is the release build of c5c5366 (`runs/history.rst`),
whose die of 1,091 x 215.5 um is 5.1 times as wide as tall and misses the specification's die area and aspect.
The layout of the current outline (tile 109.296 x 112.1 um at 60%, die 956.448 x 239.220 um = 228,801 um2, aspect
4.00) has not yet been built by one `make signoff` from an empty folder; its results below come from working
builds, each named. Open items stand in `signoff/pending` with their figures and causes.

**force_tile** (working build: the global route of ae0448c and the hold-swap stage of a64d819, views written again
at 4814378, `runs/force_tile-signoff-outline-112.rst`). `signoff run signoff/force_tile.toml` passes every check
except `record`, which compares with the figures recorded for the 126 um tile of c5c5366 (26 passed). Setup +3.5 ps
at SS, hold +8.0 ps at FF, 7,081.9 um2 of cells at 60.2% by the project's check, 15.07 mW at TT. Its views are
written at the 35 ps (SS) and 19 ps (FF) edge that the top delivers to `core_clk`, with the registers' clock window
beside them, and pass the model check within 2.0 ps at SS and 1.0 ps at FF.

**srf_engine** (working build: synthesis to detailed route at 4814378, ECO and final report at 420fbc0, on that
tile, `runs/srf_engine-levelled-420fbc0.rst`). Detailed routing ends with 0 violations. The final report reads
setup +26.9 ps at SS and hold +7.7 ps at FF in both modes; the compute clock spreads 67.4 ps at SS and 66.9 ps at
FF by the top's own measure, after the ECO's levelling on the routed wires. The views of this top pass the model
check (1.4 ps at SS, 0.9 ps at FF). `signoff run signoff/srf_engine.toml` on this build reads SIGNOFF FAIL: `slack` passes and fails only because the pending row `srf_engine:slack` is now empty (removed), `electrical` fails on one pin at SS (u_expander/place10588/A, 324.5 ps against 320 ps of slew), `levels` fails as it does outside a `make signoff`, and `record` stays open; drc, lvs, routing, power, grid and gatesim pass.

Flat timing of both levels reads 69.4 ps of skew at SS (118.0 ps on the top of 1b3518c), since the top now
balances against the tiles' late clock window. It misses setup at SS by **13.5 ps** on the hop from the top into the
west tiles, where the top's own timing reads +38.2 ps: the tile's model carries its setup arcs without the
derates that flat timing applies inside the tile. Hold passes flat at both corners and modes (worst 3.7 ps at FF). The ECO stage now keeps 55 ps of margin on setup into tile inputs; on a copy of this routed top, with the ECO stage as committed now, flat setup at SS reads +8.1 ps. The flat skew at FF was not read, since `make checks` stops at the flat timing failure.

**Open** (`signoff/pending`): flat setup into the west tiles (mended on a copy, not yet in a full build); one slew pin at SS at the top; the recorded figures of both levels, which the
closing `make signoff` of this outline replaces; that closing run itself, with `make views`, `make release` and the
figures of record. The RTL is frozen at 0bbc634.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| compute clock, setup at SS | 943 ps, 5% derates, 25 ps uncertainty | tile +3.5 ps; top +26.9 ps; **flat -13.5 ps** into the west tiles | tile sign-off (a64d819); top final report (420fbc0); `make checks` |
| hold at SS and FF | 8 ps uncertainty | tile +8.0 ps at FF; top +7.7 ps at FF in both modes; flat +22.1 ps at SS and +3.7 ps at FF, both modes | same |
| fabric ports | 500 ps in, 560 ps out on fab_clk, from the mean arrival | constrained; `signoff --early` passes sdc, constrained and exceptions | `make ci` |
| clock skew | at most 100 ps over the compute domain, tiles included | 69.4 ps at SS, not read at FF, flat; the top's own measure 67.4 ps and 66.9 ps | `make checks` on the working builds |
| die area | at most 231,000 um2 | 956.448 x 239.220 um, 228,801 um2 | top floorplan check (4814378) |
| die aspect | 3.6 to 4.4 | 4.00 | top floorplan check (4814378) |
| tile utilization | 60%, 59% to 61% | 60.2% | `make checks`, tile of a64d819 |
| SLVT share | at most 32% of cells at each level | tile 2.2%, top 22.8% of 53,187 | `make checks` on the working builds |
| channels | at most 10 um, keep-out gap aside | 9.968 um widest | `make checks`, top of 420fbc0 |
| routing layers | tile M1-M5, top M1-M7, M8-M9 power only | tile on M2-M5, top on M2-M7 | both working builds |
| static IR drop | 3% per rail (tile 0.5%, top 2.5%) | tile 0.12%; top passes sign-off's grid check | sign-off of each level |
| walk step | at most 9 cycles | 8 cycles, held by an assertion in the RTL | bench runs of `srf_engine` |
| tile-to-tile hop | exactly one cycle | one cycle in the bench | `force_tile_tb +test=hop` |
| sustained throughput | at least 75% of peak | 96.5% of 12 interactions a cycle (model estimate 96.4%) | `srf_engine_tb +test=workload` |
| function | bit-exact against the model | both benches pass, and on the final netlists (gatesim) | sign-off |
| scan | every flop in a chain, chains shift | every chain shifts: tile 7,354 flops in 4 chains, top 98,298 in 12 | `make checks` on the working builds |
| reset | no control output unknown after reset | none, at both levels, in a four-state simulation | `make checks-ci` |

## Building and testing

The machine needs OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`,
SymbiYosys with Yices, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the `signoff` command, which is
the project's sign-off.

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs: lint, the four-state reset check, the benches, coverage and mutants through `signoff`, the mutant proofs, the tile through placement, the top's synthesis, `signoff --early` on both, and the floorplan checks with their bad inputs |
| `make signoff` | both levels from synthesis to GDS, `signoff --record` on each, then the project's checks and their bad inputs (`make checks checks-bad`); about five hours |
| `make release` | `signoff --release` on both levels, against the figures that `make signoff` recorded |
| `make views` | the hand-off views of both levels (GDS, LEF, Liberty at SS and FF, netlists, SPEF, SDC, pin order) under `build/views/`; `make check-model_ports` holds the models to the netlists' timing |
| `make force_tile-final`, `make srf_engine-final` | one level to its routed database, GDS and parasitics |
| `make checks` | scan shift, SLVT share, tile utilization, channel widths, flat timing and skew on the routed databases |

Build products go under `build/`. The specification is in `doc/` (reStructuredText), with the chip team's notes in
its integration chapter; `runs/` holds the run records, the table of runs and the layout pictures.
