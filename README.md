# Nunki-SRF

Nunki-SRF is the TreePM short-range force engine of an N-body accelerator, implemented on ASAP7 with a compute
clock of 1.06 GHz. The top level, `srf_engine`, holds a threaded octree of up to 256 nodes and 1,024 particles in
six 256x128 SRAMs, walks it for one group of i-particles at a time, and streams the accepted sources through two
rows of six identical hardened force tiles, `force_tile`. Each tile holds four i-particles and computes one FP24
interaction per cycle with exact 48-bit fixed-point accumulation, so results are bit-exact against the reference
model in any order. Trees, particles, groups and configuration arrive as packets on a 128-bit fabric port at
800 MHz, and forces leave on a 128-bit result port.

![srf_engine routed at 956.448 x 239.220 um (make signoff of 243ea58): the top region with its six SRAMs on the west, two rows of six tiles, the keep-out on the south edge](runs/img/srf_engine-final.png)

## Status

**Closed: both levels are signed off.** `signoff` is the project's sign-off, and only its SIGNOFF PASS counts.
`make signoff` at 243ea58 built the layout of the current sources (tile 109.296 x 112.1 um at 60.2%, die
956.448 x 239.220 um) and read SIGNOFF PASS force_tile (26 passed) and SIGNOFF PASS srf_engine (29 passed) in its
own verdicts (`runs/signoff-243ea58.rst`). The layout carries the fabric-reset repair of the RTL (d1664d6), the 10%
derate on the SRAMs' setup and hold checks, and the derated setup and hold arcs of the tile models and of the
hand-off models. The top meets setup by 31.2 ps at SS and hold by 4.0 ps at FF, an SRAM write-data input being the
worst; every project check passes and every bad input fails, and the hand-off models are within 2 ps of the
netlists' timing. Release 1.0 (the layout of 0494b84, `runs/signoff-0494b84.rst`) is the earlier signed-off
layout, without those changes.

The release build of 2d3d10c (`runs/release-2d3d10c.rst`) built both levels again from an empty folder on the
same flow and RTL, and `make release`'s runs read SIGNOFF PASS force_tile (27 passed) and SIGNOFF PASS srf_engine
(30 passed) at the release bars, against the figures that 243ea58 recorded. The tile came out the same. The top's
routed wires read the worst slacks of 243ea58, but its ECO stage then swapped other cells, so the top of the
release build meets setup by 38.8 ps at SS and hold by 3.7 ps at FF, at the same SRAM input. `make checks` passes
on that build (flat setup +8.9 ps at SS, flat hold +3.7 ps at FF, skew 61.6 / 71.7 ps at SS / FF), and the runs
of `make power-corners` on it read power and static drop at SS and FF, all within the limits.

Open: the top's layout does not repeat exactly from an empty folder at the same thread count (where the builds
part was not traced), and the runs listed under Runs in the integration chapter.

The script of a hold ECO tried on the routed top of 7a88216, which later layouts do not need, is kept in
`runs/scripts/hold_eco_7a88216.tcl`, outside the flow and CI; it runs on the build of 7a88216. Earlier layouts and
working builds are in `runs/history.rst`. The RTL last changed at d1664d6. Since 2d3d10c only test cases and documents
changed: dbe8cb6 ends the `reconfig` case with the clamp thresholds, and `signoff run signoff/srf_engine.toml
--only design,bench,coverage,mutants -j 2` passes on it (verification chapter); the layouts were not built again.

## Targets

Figures from the `make signoff` of 243ea58 unless named otherwise: sign-off is `signoff run` on each level, the
final reports are the flows' own, and `make checks` are the project's checks of both levels together.

| target | specification | measured | run |
|---|---|---|---|
| compute clock, setup at SS | 943 ps, 5% derates (10% on the SRAMs, their checks included), 25 ps uncertainty | tile +3.5 ps; top +31.2 ps; flat +8.1 ps | sign-off; sign-off; `make checks` |
| hold at SS and FF | 8 ps uncertainty | tile +8.0 ps at FF; top +4.0 ps at FF (SRAM write data, `func` and `shift`), +18.5 ps at SS; flat +4.0 ps at FF, +18.5 ps at SS | sign-off; sign-off; `make checks` |
| fabric ports | 500 ps in, 560 ps out on fab_clk, from the mean arrival | timed by sign-off (sdc, constrained, slack) | top sign-off |
| clock skew | at most 100 ps over the compute domain, tiles included | 64.8 ps at SS, 71.7 ps at FF over 97,154 registers | `make checks` |
| die area | at most 231,000 um2 | 956.448 x 239.220 um, 228,801 um2 | top floorplan check; sign-off goal |
| die aspect | 3.6 to 4.4 | 3.998 | top floorplan check; sign-off goal |
| tile utilization | 60%, 59% to 61% | 60.2% (7,081.9 um2 of cells in 11,773.2 um2) | `make checks` |
| SLVT share | at most 32% of cells at each level | tile 2.2% of 50,407; top 21.8% of 54,204 | `make checks` |
| channels | at most 10 um, keep-out gap aside | 9.968 um widest | `make checks` |
| routing layers | tile M1-M5, top M1-M7, M8-M9 power only | tile M2-M5, top M2-M7 | floorplan checks; sign-off routing |
| static IR drop | 3% per rail (tile 0.5%, top 2.5%) | at TT tile 0.12%; top 1.04% on VDD, 1.12% on VSS from the bump points, estimate; at SS and FF tile at most 0.13%, top at most 1.22% | sign-off; `make power-corners` on the release build of 2d3d10c |
| power on the workload | reported | at TT tile 15.07 mW, top 235.6 mW, estimate (SRAMs at 4 mW); tile 12.74 / 19.94 mW and top 206.6 / 298.3 mW at SS / FF | sign-off; `make power-corners` on the release build of 2d3d10c |
| walk step | at most 9 cycles | 8 cycles, held by an assertion in the RTL | bench runs of `srf_engine` |
| tile-to-tile hop | exactly one cycle | one cycle in the bench | `force_tile_tb +test=hop` |
| sustained throughput | at least 75% of peak | 96.5% of 12 interactions a cycle (model estimate 96.4%) | `srf_engine_tb +test=workload` |
| function | bit-exact against the model | both benches pass, and on the final netlists (gatesim) | sign-off |
| scan | every flop in a chain, chains shift | tile 7,354 flops in 4 chains, top 98,298 in 12, every chain shifts | `make checks` |
| reset | no control output unknown after reset | none, at both levels, in a four-state simulation | `make checks-ci` |
| hand-off views | GDS, LEF, Liberty at SS and FF, netlists, SPEF, SDC, pin order | built; setup and hold arcs carry the derates, and every arc is within 2 ps of the netlists' timing with the derates on both sides (tile 2.0 / 1.0 ps, top 1.3 / 0.8 ps at SS / FF) | `make views`, `make check-model_ports` |

## Building and testing

The machine needs OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`,
SymbiYosys with Yices, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the `signoff` command, which is
the project's sign-off.

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs: lint, the four-state reset check, the benches, coverage and mutants through `signoff`, the mutant proofs, the tile through placement, the top's synthesis, `signoff --early` on both, and the floorplan checks with their bad inputs |
| `make signoff` | both levels from synthesis to GDS, `signoff --record` on each, and the project's checks and their bad inputs (`make checks checks-bad`) beside the top's sign-off; 4 h 28 min from an empty folder at 0494b84 |
| `make release` | `signoff --release` on both levels, against the figures that `make signoff` recorded |
| `make power-corners` | the sign-off command's power and static-drop checks at SS and FF on both levels' layouts |
| `make views` | the hand-off views of both levels (GDS, LEF, Liberty at SS and FF, netlists, SPEF, SDC, pin order) under `build/views/`; `make check-model_ports` holds the models to the netlists' timing |
| `make force_tile-final`, `make srf_engine-final` | one level to its routed database, GDS and parasitics |
| `make checks` | scan shift, SLVT share, tile utilization, channel widths, flat timing and skew on the routed databases |

Build products go under `build/`. The specification is in `doc/` (reStructuredText), with the chip team's notes in
its integration chapter; `runs/` holds the run records, the table of runs and the layout pictures.
