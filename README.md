# Nunki-SRF

Nunki-SRF is the TreePM short-range force engine of an N-body accelerator, implemented on ASAP7 with a compute
clock of 1.06 GHz. The top level, `srf_engine`, holds a threaded octree of up to 256 nodes and 1,024 particles in
six 256x128 SRAMs, walks it for one group of i-particles at a time, and streams the accepted sources through two
rows of six identical hardened force tiles, `force_tile`. Each tile holds four i-particles and computes one FP24
interaction per cycle with exact 48-bit fixed-point accumulation, so results are bit-exact against the reference
model in any order. Trees, particles, groups and configuration arrive as packets on a 128-bit fabric port at
800 MHz, and forces leave on a 128-bit result port.

![srf_engine routed (release build of c5c5366): the top region with its six SRAMs on the west, two rows of six tiles, the keep-out on the south edge](runs/img/srf_engine-final.png)

![force_tile routed (release build of c5c5366): the bus band and edge pins in the upper part, the interaction pipeline below](runs/img/force_tile-final.png)

## Status

**Both levels are signed off: SIGNOFF PASS force_tile and SIGNOFF PASS srf_engine**, on layouts that one
`make signoff` built from an empty folder, with the GDS stages run again after one fix (below). `signoff` is the
project's sign-off, and only its SIGNOFF PASS counts. Open items would stand in `signoff/pending` with their
figures and causes; it is empty. Working runs that decided something are recorded in `runs/` (`runs/runs.csv` is
the table).

**Release build** (`runs/srf_engine-release-c5c5366.rst`). A clean clone of 90c5051 with an empty `build/` ran
`make signoff`. Before the top's global route began it took commit c5c5366, which changes only that stage, so
every stage of both levels ran on the files of c5c5366. The top's sign-off in that run failed on one item, a wire
that the DEF wire-end rewrite had dropped from the GDS; after the fix (8829d4d) both GDS stages, the only stages
whose inputs changed, ran again in the same folder, and `signoff` ran again on both levels. On this machine the
tile takes about 50 minutes to GDS and its views, the top about 1 h 55 min (detailed routing 71 minutes on 12
threads), the top's sign-off 77 minutes and the checks about 70 minutes.

**force_tile.** **SIGNOFF PASS force_tile: 27 passed** (not applicable: frozen, macros, antenna, rebuilt, levels,
goals, faults), in the release build and again on its regenerated GDS. Final report: setup +3.0 ps at SS, hold
+8.1 ps at FF, 7,091.4 um2 of cells, 58.5% utilization, SLVT 2.5% of 50,624 cells; the tile's flow is unchanged
since commit 360a681, and its figures equal those of the earlier release builds.

**srf_engine.** Final report: setup +44.6 ps at SS, hold +6.8 ps at FF, skew 42.5 ps at SS and 75.7 ps at FF by
the tree's measure; detailed routing ended with 0 violations. Its sign-off on the GDS of 8829d4d (`signoff run
signoff/srf_engine.toml -j 8`, 80 minutes): **SIGNOFF PASS srf_engine: 30 passed** (not applicable: frozen, antenna, rebuilt, faults), with setup
+44.6 ps and hold +2.0 ps, 235.7 mW at TT on the workload, 0.95% static drop on VDD from the bump points, and
figures within 2% of those recorded in `runs/signoff.csv`. The drc check ran the deck on 484 of the die's 2,420
windows, as sign-off draws them, and does not judge the 389,726 markers in the 18 rules that stock blocks break
too; lvs traced the GDS's metal to the cells' pins, as the kit has no LVS deck, and took the SRAMs as their LEF
pins. The same layout's first sign-off, within `make signoff`, passed 28 checks and failed lvs and drc on one item
each, the wire that the DEF rewrite had dropped; the DEF streamed to GDS differs from that one only in the five
one-step paths that the earlier rewrite cut.

The project's checks on this layout (`make -k checks checks-bad` within `make signoff`, every bad input failing
as it must): flat timing passes in both modes at both corners, both levels' netlists and SPEFs in one `sta` per
corner and mode (worst setup +3.5 ps at SS; worst hold +2.0 ps at FF in func, at `u_fabric_fifo/g_entry[2].value[94]`,
and +6.9 ps at FF in shift, at `u_row_feed/south_bus[28]`; every one of the 20 hold hops passes, the worst +12.9 ps
at FF), clock skew passes (80.9 ps at SS, 77.7 ps at FF over all 97,154 compute registers, tiles included), and
so do scan shift through all 12 chains (98,298 flops), SLVT share (tile 2.5%, top 23.0% of 53,417 cells), tile
utilization (58.9%) and channels (9.976 um widest).

**srf_engine, this pass.** The changes behind this layout (`runs/srf_engine-tree-grouped.rst`,
`runs/srf_engine-final-32c6109.rst`, `runs/srf_engine-release-c5c5366.rst`):

- The top's scan chains are stitched again with the flops of one clock net together (`flow/srf_engine/scan_stitch.tcl`).
  Stitched by location alone, neighbouring flops of the bit-sliced FIFOs and queues sat behind different clock
  gates, and the hold repair after the tree met 8,228 hold misses, nearly all on scan inputs, and stopped at its
  buffer limit (12,572). Grouped, it needs 847 buffers, and detailed routing takes about 1 h 10 min instead of
  3 h 15 min.
- Late clock gates hang on one inverter-pair branch for each unit from the top tap, no longer on the top tap's own
  net, which their long wires had slowed to 270.6 ps at SS (sign-off's clock slew miss of aebf547 is gone).
- The tree builder's leaf buffers move to the centre of their registers.
- The global route stage levels the compute clock again on the routes (`flow/srf_engine/clock_balance.tcl`), the
  column register chains at both corners and both ways (54e0672).
- At the global route, BUFx2 stages go on the tiles' scan inputs up to a 35 ps hold margin at FF (8873b44), and on
  register scan hops with over 70 ps between launch and hold requirement up to 25 ps (c5c5366): the layout of
  32c6109 left one such row-feed hop at -0.4 ps in flat timing. The ECO's swaps keep an 8 ps hold margin (b9161f8).
- The routed wires are extracted in a step of their own, so that the ECO's database keeps the router's patches
  (32c6109).
- The DEF wire-end rewrite before the GDS keeps a path of one short step, which it had cut to a single point that
  KLayout does not draw (8829d4d).

Earlier layouts: the release build of a612dea (`runs/srf_engine-final-a612dea.rst`) passed 23 sign-off checks, with
scan-input hold at FF (-14.1 ps) and the router's patches lost in the ECO's extraction open; the layout of 32c6109
(`runs/srf_engine-final-32c6109.rst`, placement and tree of that build) passed every sign-off item and missed flat
hold by 0.4 ps.

| target | specification | measured | run |
|---|---|---|---|
| compute clock, setup at SS | 943 ps, 5% derates, 25 ps uncertainty | tile +3.0 ps; top +44.6 ps routed and in sign-off, +3.5 ps flat | release build of c5c5366: final reports, sign-off and `make checks` |
| hold at SS and FF | 8 ps uncertainty | tile +8.1 ps at FF; top +6.8 ps at FF routed, +2.0 ps in sign-off, +2.0 ps flat | same |
| fabric ports | 500 ps in, 560 ps out on fab_clk, from the mean arrival | constrained; `signoff --early` passes sdc, constrained and exceptions | `make ci` (ci-early) |
| clock skew | at most 100 ps, tiles included | 80.9 ps at SS, 77.7 ps at FF (flat, every compute register) | `make checks`, release build of c5c5366 |
| SLVT share | at most 32% of cells at each level | tile 2.5%, top 23.0% | `make checks`, release build of c5c5366 |
| tile utilization | 60% | 58.5% (final report), 58.9% by the project's check | release build of c5c5366 |
| channels | at most 10 um, keep-out gap aside | 9.976 um widest | `make checks`, release build of c5c5366 |
| routing layers | tile M1-M5, top M1-M7, M8-M9 power only | tile routed on M2-M5, top on M2-M7 | release builds |
| static IR drop | 3% per rail (tile 0.5%, top 2.5%) | tile 0.12% at its own pins; top 0.95% (VDD) from the bump points | sign-off of each level, release build of c5c5366 |
| tile power | no limit | 15.05 mW at TT (sign-off) | sign-off of `force_tile` |
| walk step | at most 9 cycles | 8 cycles, held by an assertion in the RTL | bench runs of `srf_engine` |
| tile-to-tile hop | exactly one cycle | one cycle in the bench; every hop passes in flat timing | `force_tile_tb +test=hop`, `make checks` |
| sustained throughput | at least 75% of peak | 96.5% of 12 interactions a cycle (model estimate 96.4%) | `srf_engine_tb +test=workload` |
| size | about 466,000 placed cells | tile 50,624 cells; top 53,417 cells outside the tiles; 574,778 over all levels in sign-off; 12 tiles, chosen as nearest | `make checks` and sign-off, release build of c5c5366 |
| function | bit-exact against the model | both benches pass, and on both final netlists (gatesim) | sign-off |
| scan | every flop in a chain, chains shift | every chain shifts on the routed netlists | `make checks` |
| reset | no control output unknown after reset | none, at both levels, in a four-state simulation | `make checks-ci` |

The locked sign-off limits for the cell counts (56,000 for the tile, 36,000 for the top) are twice the
requirements' planned figures; `size` passes against the locked figures, and no pending row stands for it.

The RTL is frozen at commit 0bbc634: none of the misses met since called for an RTL change. A later RTL change needs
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
