# Nunki-SRF

Nunki-SRF is the TreePM short-range force engine of an N-body accelerator, implemented on ASAP7 with a compute
clock of 1.06 GHz. The top level, `srf_engine`, holds a threaded octree of up to 256 nodes and 1,024 particles in
six 256x128 SRAMs, walks it for one group of i-particles at a time, and streams the accepted sources through two
rows of six identical hardened force tiles, `force_tile`. Each tile holds four i-particles and computes one FP24
interaction per cycle with exact 48-bit fixed-point accumulation, so results are bit-exact against the reference
model in any order. Trees, particles, groups and configuration arrive as packets on a 128-bit fabric port at
800 MHz, and forces leave on a 128-bit result port.

![srf_engine routed at 956.448 x 239.220 um (make signoff of 0494b84): the top region with its six SRAMs on the west, two rows of six tiles, the keep-out on the south edge](runs/img/srf_engine-final.png)

## Status

**Release 1.0: SIGNOFF PASS at both levels, on the layout of one `make signoff`.** `signoff` is the project's
sign-off, and only its SIGNOFF PASS counts. `make signoff` built both levels from an empty folder at 0494b84 (tile
109.296 x 112.1 um at 60.2%, die 956.448 x 239.220 um = 228,801 um2, 3.998 times as wide as tall) and ran the
sign-off command and the project's checks on them without a stop. `make release` (`signoff --release` on both
levels) on that layout, at f7e9f8a, reads SIGNOFF PASS force_tile (27 passed) and SIGNOFF PASS srf_engine (30
passed, goals, levels and record among them). Within the make signoff itself each level's sign-off failed one item
only, a pending row under which nothing failed any more (`record` at the tile, `electrical` at the top), so that
run's own verdicts read SIGNOFF FAIL; with the rows removed (1649070, de7ac20) the sign-off command on the same
databases reads SIGNOFF PASS force_tile (26 passed) and SIGNOFF PASS srf_engine (29 passed). The project's checks
pass in the run and every bad input fails, and the hand-off views pass the model check.

**Open**: a `make signoff` whose own verdicts read SIGNOFF PASS at both levels at one commit, which the stale
pending rows kept from the run of 0494b84 (the commits since change only `signoff/pending`, `runs/`, the docs and
the order of the steps in `make signoff`, none of which a stage of the layout reads; that run has not been made);
power and static drop at SS and FF, and the other runs listed under Runs in the integration chapter.

The run and its figures are recorded in `runs/signoff-0494b84.rst`; earlier layouts and working builds are in
`runs/history.rst`. The RTL is frozen at 0bbc634.

## Targets

Figures from the `make signoff` of 0494b84 unless named otherwise: sign-off is `signoff run` on each level, the
final reports are the flows' own, and `make checks` are the project's checks of both levels together.

| target | specification | measured | run |
|---|---|---|---|
| compute clock, setup at SS | 943 ps, 5% derates, 25 ps uncertainty | tile +3.5 ps; top +26.9 ps; flat +8.1 ps | sign-off; sign-off; `make checks` |
| hold at SS and FF | 8 ps uncertainty | tile +8.0 ps at FF; top +8.0 ps at FF, +22.1 ps at SS, both modes; flat +22.1 ps at SS and +3.7 ps at FF, both modes | same |
| fabric ports | 500 ps in, 560 ps out on fab_clk, from the mean arrival | timed by sign-off (sdc, constrained, slack) | top sign-off |
| clock skew | at most 100 ps over the compute domain, tiles included | 69.4 ps at SS, 68.6 ps at FF over 97,154 registers | `make checks` |
| die area | at most 231,000 um2 | 956.448 x 239.220 um, 228,801 um2 | top floorplan check; sign-off goal |
| die aspect | 3.6 to 4.4 | 3.998 | top floorplan check; sign-off goal |
| tile utilization | 60%, 59% to 61% | 60.2% (7,081.9 um2 of cells in 11,773.2 um2) | `make checks` |
| SLVT share | at most 32% of cells at each level | tile 2.2% of 50,407; top 22.8% of 53,187 | `make checks` |
| channels | at most 10 um, keep-out gap aside | 9.968 um widest | `make checks` |
| routing layers | tile M1-M5, top M1-M7, M8-M9 power only | tile M2-M5, top M2-M7 | floorplan checks; sign-off routing |
| static IR drop | 3% per rail (tile 0.5%, top 2.5%) | tile 0.12%; top 1.04% on VDD, 1.12% on VSS from the bump points, estimate | sign-off |
| power at TT, workload | reported | tile 15.07 mW; top 235.5 mW, estimate (SRAMs at 4 mW) | sign-off |
| walk step | at most 9 cycles | 8 cycles, held by an assertion in the RTL | bench runs of `srf_engine` |
| tile-to-tile hop | exactly one cycle | one cycle in the bench | `force_tile_tb +test=hop` |
| sustained throughput | at least 75% of peak | 96.5% of 12 interactions a cycle (model estimate 96.4%) | `srf_engine_tb +test=workload` |
| function | bit-exact against the model | both benches pass, and on the final netlists (gatesim) | sign-off |
| scan | every flop in a chain, chains shift | tile 7,354 flops in 4 chains, top 98,298 in 12, every chain shifts | `make checks` |
| reset | no control output unknown after reset | none, at both levels, in a four-state simulation | `make checks-ci` |
| hand-off views | GDS, LEF, Liberty at SS and FF, netlists, SPEF, SDC, pin order | built; models within 2 ps of the netlists' timing (tile 2.0 / 1.0 ps, top 1.4 / 0.9 ps at SS / FF) | `make views`, `make check-model_ports` |

## Building and testing

The machine needs OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`,
SymbiYosys with Yices, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the `signoff` command, which is
the project's sign-off.

| command | what it does |
|---|---|
| `make ci` | the test command that CI runs: lint, the four-state reset check, the benches, coverage and mutants through `signoff`, the mutant proofs, the tile through placement, the top's synthesis, `signoff --early` on both, and the floorplan checks with their bad inputs |
| `make signoff` | both levels from synthesis to GDS, `signoff --record` on each, and the project's checks and their bad inputs (`make checks checks-bad`) beside the top's sign-off; 4 h 28 min from an empty folder at 0494b84 |
| `make release` | `signoff --release` on both levels, against the figures that `make signoff` recorded |
| `make views` | the hand-off views of both levels (GDS, LEF, Liberty at SS and FF, netlists, SPEF, SDC, pin order) under `build/views/`; `make check-model_ports` holds the models to the netlists' timing |
| `make force_tile-final`, `make srf_engine-final` | one level to its routed database, GDS and parasitics |
| `make checks` | scan shift, SLVT share, tile utilization, channel widths, flat timing and skew on the routed databases |

Build products go under `build/`. The specification is in `doc/` (reStructuredText), with the chip team's notes in
its integration chapter; `runs/` holds the run records, the table of runs and the layout pictures.
