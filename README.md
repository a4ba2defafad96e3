# Nunki-SRF

Nunki-SRF is the TreePM short-range force engine of an N-body accelerator, implemented on ASAP7 with a compute
clock of 1.06 GHz. The top level, `srf_engine`, holds a threaded octree of up to 256 nodes and 1,024 particles in
six 256x128 SRAMs, walks it for one group of i-particles at a time, and streams the accepted sources through two
rows of six identical hardened force tiles, `force_tile`. Each tile holds four i-particles and computes one FP24
interaction per cycle with exact 48-bit fixed-point accumulation, so results are bit-exact against the reference
model in any order. Trees, particles, groups and configuration arrive as packets on a 128-bit fabric port at
800 MHz, and forces leave on a 128-bit result port.

![srf_engine after placement: the top region with its six SRAMs on the west, two rows of six tiles, the keep-out on the south edge](runs/img/srf_engine_place.png)

![force_tile routed: the bus band and edge pins in the upper part, the interaction pipeline below](runs/img/force_tile-final.png)

## Status

The design is not signed off, and the RTL is not frozen. The figures below come from the runs named beside them,
recorded in `runs/`, on the RTL and scripts of commit 338cf28 (the top's global-route run on those of af69019, whose
RTL is the same).

`force_tile` is routed, streamed and through sign-off but for one item: the `rtl` check, which reads 66 registers
as differing because synthesis merged one register into its twin (`results.select[0]` into `results.pending[0]`,
proved equal by induction in a scratch Yosys run that is not part of the repository). Its routed utilization is
60.8%, over the 60% target.

`srf_engine` meets setup at placement (+36.7 ps with the routed tile views) after the walk's compare moved a
stage earlier and the column reset gained a channel register and a tap per column. Its clock tree and global
route are built (no overflow), and detailed routing has not finished: the top has no routed database, GDS or
sign-off run yet. At global route the channel reset register misses setup to the far column's tap by 132.9 ps and
hold at FF by 2.1 ps. The tree's skew over the compute domain, tiles included, is 105.3 ps at SS with the
clock-gate balancing of the present scripts (119.8 ps in the run that reached global route), over the 100 ps limit.

| target | specification | measured | run |
|---|---|---|---|
| compute clock, setup at SS | 943 ps, 5% derates, 25 ps uncertainty | tile +4.5 ps routed, every mode and corner (sign-off); top +36.7 ps placed with ideal clocks, +9.7 ps after the tree, -132.9 ps at global route (channel reset to the far tap) | `force_tile-route-hold-swap`; `srf_engine-place-pipelined`, `srf_engine-route-pipelined` |
| hold at SS and FF | 8 ps uncertainty | tile +25.0 ps SS, +4.0 ps FF (sign-off); top +11.4 ps SS, -2.1 ps FF at global route | `force_tile-route-hold-swap`; `srf_engine-route-pipelined` |
| fabric ports | 500 ps in, 560 ps out on fab_clk, from the mean arrival | constrained; `signoff --early` passes sdc, constrained and exceptions | `make ci` (ci-early) |
| clock skew | at most 100 ps, tiles included | tile 46.2 ps at SS (its own registers); top 105.3 ps SS and 85.3 ps FF over every sink, each tile at its mean insertion from its Liberty | `force_tile-route-hold-swap`; `srf_engine-cts-gates` (in the record `srf_engine-cts-first`) |
| SLVT share | at most 32% of cells at each level | tile 2.2% routed; top 26.0% placed | `force_tile-route-hold-swap`; `make check-slvt_share CHECKS_STAGE=3_place` |
| tile utilization | 60% | 55.9% placed, 60.8% routed (miss) | `make check-tile_utilization` on the routed tile |
| channels | at most 10 um, keep-out gap aside | column 3.984 um, middle 9.976 um, gap 40.032 um | `make check-channel_width CHECKS_STAGE=3_place` |
| routing layers | tile M1-M5, top M1-M7, M8-M9 power only | tile routed on M2-M5; top held by the floorplan check at placement | `force_tile-route-first`; `srf_engine-place-pipelined` |
| static IR drop | 3% per rail (tile 0.5%, top 2.5%) | tile 0.15% at its own pins on the tile_basic run; top not run | sign-off of `force_tile` |
| tile power | no limit | 15.1 mW at TT on the tile_basic run | sign-off of `force_tile` |
| walk step | at most 9 cycles | 8 cycles, held by an assertion in the RTL | bench runs of `srf_engine` |
| tile-to-tile hop | exactly one cycle | one cycle, checked by the tile bench | `force_tile_tb +test=hop` |
| sustained throughput | at least 75% of peak | 96.5% of 12 interactions a cycle (model estimate 96.4%) | `srf_engine_tb +test=workload` |
| size | about 466,000 placed cells | tile 50,928 cells routed; about 658,000 with the top's 46,873 cells at placement, 669,000 with its 58,068 after the tree and hold repair (12 tiles, chosen as nearest) | sign-off of `force_tile`; `srf_engine-place-pipelined`, `srf_engine-cts-gates` |
| function | bit-exact against the model | every run of both benches passes, and the tile's runs pass on its final netlist; mutants 29/30 and 20/20 (tile), 28/30 and 18/20 (top); coverage 99.3% lines, 98.7% branches (tile), 99.6% and 98.3% (top) | `signoff --only bench,coverage,mutants`; in `make ci` |
| scan | every flop in a chain, chains shift | 4 chains of 7,354 flops in the tile; 12 at the top, 97,899 flops through the tiles, all shifting | `make check-scan_shift CHECKS_STAGE=3_place` |
| reset | no control output unknown after reset | none, at both levels, in a four-state simulation | `make checks-ci` |
| flat timing | no negative slack across the hierarchy | not yet on routed databases; on the placed ones the column reset into the tiles' `rst_n` missed by 475.9 ps before the reset taps were placed by script | `make check-flat_timing CHECKS_STAGE=3_place` |

Open items stand in `signoff/pending` with their figures. The tile's whole sign-off run at commit 338cf28 passed
25 checks, left `rtl` open on its pending row, and failed only `record` on the pending row that stood for it
while that same run wrote `runs/signoff.csv`; the row is gone since.

The RTL is not frozen. The tile's result buffer has since lost its twin register and the slope exponent its
constant top bit, so that the `rtl` check can pair every register; the benches, coverage and mutants pass on that
RTL, and the tile's layout has still to be rebuilt from it. `make signoff` has not yet been run from a clean
checkout. The top's
remaining misses (the channel reset net at global route, the skew) call for changes in the flow, not the RTL.

## Layout of the repository

| path | contents |
|---|---|
| `doc/` | the specification (reStructuredText): plan, interface, model, tile, walk, top, floorplans, constraints, verification, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking benches of both levels |
| `model/` | the bit-exact NumPy reference model, the throughput estimate and the case generator |
| `tests/cases/` | bench cases written by `make model` |
| `constraints/` | SDC of each level and mode |
| `flow/` | ORFS synthesis settings and the Tcl stages of each level |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | the table of runs, a record of each run that decided something, and layout pictures |

## Building and testing

The machine needs OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the `signoff` command, which is the project's sign-off.

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs: lint, the four-state reset check, the benches, coverage and mutants of both levels through `signoff`, the tile from synthesis through placement, the top's synthesis, `signoff --early` on both, and the floorplan check, which must also fail on a bad database |
| `make signoff` | both levels from synthesis to GDS, `signoff` on each, then the project's own checks (`make checks`) |
| `make model` | the model's self-checks and every bench case |
| `make force_tile-final` | the tile to its routed database, GDS, parasitics and its views for the top |
| `make srf_engine-final` | the top to its routed database and GDS, with the tile's views |
| `make checks` | scan shift, SLVT share, tile utilization, channel widths, flat timing and skew on the routed databases (`CHECKS_STAGE=3_place` for the placed ones); `make checks-bad` runs each on its bad input |

Build products go under `build/`. The checks are described in the specification's chapter on project checks.
