run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
force_tile-synth-first,force_tile,synth,,,,,,6230,49138,"7,284 flops and 7 clock gates; the plan has 28,000 cells and 6,500 flops"
force_tile-place-first,force_tile,place,-50.8,-142.7,,,,6587,45984,"first placement; a chain tail far from its pin loaded src_out[1]"
force_tile-place-ends,force_tile,place,-39.0,-100.7,,,,6528,45716,"121.824 x 100 um, 55.8%; tails and heads by their pins, 36 hop buffers"
force_tile-place-inputs,force_tile,place,-100.5,-14428.3,,,,6601,46124,"inputs captured with no gate in front; SLVT 1.4% after the swap; rst_n to the src_out launch fails from the rising edge"
force_tile-place-falling-reset,force_tile,place,10.4,0.0,34.7,,,6589,46037,"column reset launched on the falling edge; 122.688 x 100 um, 55.9%, SLVT 1.5%"
srf_engine-synth-first,srf_engine,synth,,,,,,5823,42923,"hierarchical, tiles as black boxes; 9,651 flops; SLVT 32.4%; planned 18,000 for 16 tiles"
srf_engine-place-proportional,srf_engine,place,-284.8,-168202.8,,,,,,"tile 121.824 um; logic columns in proportion; walk contexts worst"
srf_engine-place-compact,srf_engine,place,-485.5,-401055.1,,,,,,"walk, expander, feed at 36, 24, 33 um; walk spread over the feed column"
srf_engine-place-dense,srf_engine,place,-555.0,-506544.4,,,,,,"compact columns at density 0.75"
srf_engine-place-fabric,srf_engine,place,-304.8,-345324.7,,,,,,"feed column 33 um, fabric column the rest; fabric FIFO to row feed worst"
srf_engine-place-first,srf_engine,place,-465.1,-360115.4,34.3,0,,7042,46481,"tile 122.688 um, 1063.6 x 215.5 um die, 15.3% top region; walk and column reset paths"
srf_engine-place-intermediate,srf_engine,place,-128.4,-2450.0,23.3,,,,,"walk compare split one level later; column taps left where the global placer put them"
srf_engine-place-pipelined,srf_engine,place,62.8,0.0,20.3,,,,46873,"walk compare a stage earlier, channel and tap reset registers placed by script, two-slot fabric FIFO; tile views from its clock-tree database"
force_tile-cts-first,force_tile,cts,-7.3,-7.3,7.7,,,7128,,"first tree; port registers 16.5 ps after the mean at SS; spread 60.0 ps at SS"
force_tile-cts-centred,force_tile,cts,4.6,0.0,7.7,,,7134,,"one delay buffer off the port registers' clock paths; spread 41.4 ps at SS"
force_tile-route-first,force_tile,route,4.5,0.0,-0.4,0,0,7119.9,50928,"sign-off: hold -0.377 ps at FF on one scan hop; 0 router and DRC markers"
force_tile-route-hold-swap,force_tile,route,4.5,0.0,4.0,0,0,7119.9,50928,"5 launching flops to RVT by the hold-swap stage; sign-off fails only on gatesim (bench scan_out check), rtl and record"
srf_engine-cts-first,srf_engine,cts,-233.5,-24065.2,9.8,,,8029,56095,"RTL before the walk pipeline; own trunk to the centroid root, column registers on delay chains; skew 81.9 ps SS / 68.2 ps FF incl. tiles; 7,469 hold buffers"
srf_engine-route-first,srf_engine,route,-392.0,-49975.7,2.0,0,15336,8055,56452,"RTL before the walk pipeline; global route 5.49%, no overflow; reset-net detour; detailed route stopped after iteration 0 (1 h 32 min, 27 GB)"
srf_engine-route-pipelined,srf_engine,route,-132.9,-201.7,-2.1,0,,,,"pipelined RTL, routed tile views; tree +9.7 ps SS, skew 119.8 ps SS / 92.1 ps FF; 9,640 hold buffers; global route: channel reset to far taps; detailed route stopped for time"
srf_engine-cts-gates,srf_engine,cts,9.7,0.0,9.8,,,8340,58068,"pipelined RTL, routed tile views; clock-gate branches balanced; skew 105.3 ps SS / 85.3 ps FF; 9,222 hold buffers; SLVT 20.8%"
srf_engine-route-setup-repair,srf_engine,route,-386.9,-1169.5,-2.1,0,,,,"setup repair with global-route wires lengthened the channel reset nets; not kept"
force_tile-place-wide,force_tile,place,13.2,0.0,34.2,,,6582.8,,"126.144 x 100 um with 13% growth; 54.3%; RTL of 0bbc634"
force_tile-route-eco-buffers,force_tile,route,3.9,0.0,6.6,0,,7077.0,50432,"buffer ECO with incremental route: 0 router markers but 2,165 shorts in a 10 um box; sign-off routing and drc failed; not kept"
force_tile-route-wide,force_tile,route,3.9,0.0,2.3,0,0,7075.9,50416,"global route -8.5 ps hold FF (a 54 ps clock leaf); ECO of 65 RVT and 1 SLVT flop swaps only; 58.4%; sign-off: record and FF slew open"
srf_engine-place-rebuffered,srf_engine,place,27.7,0.0,11.1,,,,,"126 um tile (clock-tree views); channel reset buffers rebuilt (-159.5 before), setup repair at placement (-63.8 before)"
srf_engine-cts-split-tap,srf_engine,cts,14.1,0.0,9.5,,,,,"top tap split into gate and register nets; skew 89.5 ps SS / 77.3 ps FF; 8,852 hold buffers; late-gate move (204.1 ps) not kept"
srf_engine-route-split-tap,srf_engine,route,31.0,0.0,5.0,0,,,,"global route only; -121.9 ps before the setup repair added to the stage (clock-gate enables)"
srf_engine-place-release,srf_engine,place,53.1,0.0,21.7,,,,43510,"release build at aa2cd43, routed tile views; floorplan check 27/27; synthesis cells"
srf_engine-cts-release,srf_engine,cts,6.6,0.0,9.7,,,,,"skew 64.9 ps SS / 58.4 ps FF, tiles included; 9,303 hold buffers; 168,700 um2"
srf_engine-route-release,srf_engine,route,0.5,0.0,8.9,0,3,,,"global route 6.37%, -51.7 ps before repair; detailed route 17,033 / 1,983 / 1,272 / 60 / 5 / 3 markers after six passes, not finished in the session"
force_tile-grt-margins,force_tile,route,-1.3,-1.3,9.8,0,,,,"global route only, working run on 3 threads: slew and cap margins 20%, second repair round (185 hold buffers); hold at FF -8.5 ps after one round"
srf_engine-final-release,srf_engine,final,13.1,0.0,-2.0,0,0,168756,59940,"release build of 369d1ef: detailed route 0 violations after 7 passes (3 h 00 min, 12 threads); ECO swaps 11 RVT + 1 SLVT; sign-off slack hold -1.0 ps FF, slew 53 pins at FF; flat skew 158.0 ps SS"
force_tile-final-360a681,force_tile,final,3.0,0.0,8.1,0,0,7091,50608,"release build of 360a681: slew and cap margins, second repair round, path swaps; 58.5%; sign-off electrical, slack and lvs pass"
srf_engine-final-aebf547,srf_engine,final,43.9,0.0,-1.5,0,0,169030,,"release build of aebf547 (tree of inverter pairs, layout stages of bded7fb, tile of 360a681): detailed route 0 violations after 8 passes (3 h 15 min, 12 threads); global route -11.8 ps SS before the ECO; ECO 98 launchers + 13 path cells to RVT; tree-measure skew 90.9 ps SS, 69.3 ps FF"
srf_engine-tree-per-gate,srf_engine,cts,,,,,,,,"working run, tile clock-tree views: late gates each on a branch; skew 57.3 ps SS / 62.2 ps FF; hold repair stopped at 12,572 buffers (RSZ-0060), 8,228 endpoints, mostly scan inputs between clock gates"
srf_engine-tree-grouped,srf_engine,cts,20.3,0.0,9.9,,,,,"working run, tile clock-tree views: chains grouped by clock net, one late-gate branch per unit; skew 54.3 ps SS / 59.6 ps FF; 1,149 hold buffers"
srf_engine-tree-leaves,srf_engine,cts,6.2,0.0,10.0,,,,,"working run, tile clock-tree views: and 33 leaf buffers moved to their sinks; skew 49.6 ps SS / 57.0 ps FF; 1,183 hold buffers"
srf_engine-grt-balance,srf_engine,route,21.6,0.0,9.2,0,,,,"working run, global route only, tile clock-tree views: first run of the clock balance on the routes (415 delay pairs); skew 56.2 ps SS / 72.4 ps FF; 590 hold buffers"
srf_engine-grt-chains,srf_engine,route,21.6,0.0,9.2,0,,,,"working run, global route only, tile clock-tree views: column register chains levelled at both corners; skew 53.1 ps SS / 64.3 ps FF"
srf_engine-grt-release-a612dea,srf_engine,route,-3.0,-6.6,9.8,0,,,,"release build, final tile views: tree skew 44.2 ps SS / 59.2 ps FF, 847 hold buffers; global route skew 74.8 ps SS / 59.3 ps FF after the balance (61.6 / 73.8 before it)"
srf_engine-final-a612dea,srf_engine,final,39.6,0.0,-16.5,0,0,,53410,"release build of a612dea: detailed route 0 violations after 6 passes (1 h 05 min, 12 threads); 847 hold buffers after the tree; flat skew 93.3 ps SS / 69.3 ps FF PASS; sign-off slack hold -14.1 ps FF on west-tile scan inputs, clocks pass"
srf_engine-final-32c6109,srf_engine,final,42.9,0.0,1.9,0,,,53402,"release build of a612dea continued at 32c6109 (global route of 8873b44): routed on 12 threads in 3,967 s; patches kept; flat skew 79.3 ps SS / 78.2 ps FF; flat hold -0.4 ps FF; sign-off slack passes every item"
force_tile-final-release-c5c5366,force_tile,final,3.0,0.0,8.1,0,0,7091,50624,"release build of c5c5366 (make signoff from an empty folder): flow unchanged since 360a681; SIGNOFF PASS force_tile 27 passed, again on the GDS of 8829d4d"
srf_engine-grt-release-c5c5366,srf_engine,route,0.8,0.0,9.8,0,,,,"release build of c5c5366: 26 BUFx2 hold stages, 11 on west-tile scan inputs and 15 on 13 scan hops with over 70 ps of window; skew as at 8873b44"
srf_engine-final-release-c5c5366,srf_engine,final,44.6,0.0,6.8,0,0,,53417,"release build of c5c5366: detailed route 0 violations in 4,271 s on 12 threads; sign-off hold +2.0 ps; lvs and drc failed on one M2 wire that the DEF wire-end rewrite dropped from the GDS (mended in 8829d4d)"
force_tile-outline-112,force_tile,final,2.9,0.0,8.1,0,0,7085,50337,"tile of 5520dfd at 109.296 x 112.1 um and 10% allowance: 60.2% by check-tile_utilization; detailed route 0 violations in 1,655 s"
force_tile-signoff-a64d819,force_tile,final,3.5,0.0,8.0,0,0,7082,50407,"working folder, global route of ae0448c, hold-swap stage of a64d819: sign-off passes all but record (figures recorded at the 126 um outline); model check within 2.0 ps"
srf_engine-route-outline-112,srf_engine,final,69.4,0.0,-4.2,0,0,,,"working folder, top of 1b3518c at 956.448 x 239.220 um: detailed route 0 violations in 7,734 s on 12 threads; hold at FF -4.2 ps after the ECO swaps on west-tile scan inputs; clock 60 to 90 ps earlier routed than at the global route"
srf_engine-levelled-420fbc0,srf_engine,final,26.9,0.0,7.7,0,0,,53187,"working folder, synthesis to detailed route at 4814378 (tiles balanced on their late clock window), ECO and final at 420fbc0 (routed levelling, capture-clock swaps): detailed route 0 violations in 7,714 s on 12 threads; flat skew 69.4 ps at SS, flat setup -13.5 ps into g_column[0]"
signoff-0494b84-tile,force_tile,final,3.5,0.0,8.0,0,0,7082,50407,"make signoff from an empty folder at 0494b84: sign-off passes all but record's stale pending row; SIGNOFF PASS again at 1649070, --release PASS (27 passed)"
signoff-0494b84-top,srf_engine,final,26.9,0.0,8.0,0,0,8028,53187,"make signoff from an empty folder at 0494b84: detailed route 0 violations in 3,834 s on 12 threads; sign-off 28 passed, electrical failed only on its stale pending row; flat setup +8.1 ps at SS, flat hold +3.7 ps at FF, flat skew 69.4 / 68.6 ps"
srf_engine-grt-tns-d1664d6,srf_engine,global_route,-76.5,-1338.2,-2.9,,,,,global route at d1664d6 with the derated tile models and SRAM checks: setup repair of the worst endpoint alone (-repair_tns 0) left the config registers' clock-gate enables failing; its detailed route was stopped at the third pass
signoff-7a88216-tile,force_tile,final,3.5,0.0,8.0,0,0,7082,50407,"make signoff at 7a88216: SIGNOFF PASS force_tile, 26 passed; figures equal those of 0494b84"
signoff-7a88216-top,srf_engine,final,52.3,0.0,-19.9,0,0,8118,54381,"make signoff at 7a88216 (global route repairs every violating endpoint: +12.8 ps at SS there): detailed route 0 violations in 3,375 s on 12 threads; SIGNOFF FAIL, 27 passed, slack (hold at column-0 tile scan inputs, -19.9 ps at FF; scan_en in shift, -20.8 ps) and clocks (147.5 ps edge at u_walk/box_half[85]); flat hold -11.2 ps at FF"
srf_engine-grt-crash-2df94aa,srf_engine,global_route,-45.5,-849.8,-7.4,,,,,"global route at 2df94aa (clock sink moved to a leaf, 80 ps hold margins): repair_timing -setup stopped on an odb ECO-journal assertion at 10 passes and 20 iterations; figures after the clock balance"
signoff-ebae8f4-top,srf_engine,final,25.8,0.0,2.8,0,0,,,"make signoff at ebae8f4: detailed route 0 violations in 3,175 s on 12 threads; final report 327.4 ps at SS against the 320 ps slew limit on two nets with SLVT drivers; sign-off stopped before electrical"
signoff-243ea58-tile,force_tile,final,3.5,0.0,8.0,0,0,7082,50407,"make signoff at 243ea58: SIGNOFF PASS force_tile, 26 passed; figures equal those of 0494b84"
signoff-243ea58-top,srf_engine,final,31.2,0.0,4.0,0,0,8114,54204,"make signoff at 243ea58 (global-route slew repair at 35%, 80 ps hold stages at tile scan inputs and scan_en, branch-net clock sinks to leaves): detailed route 0 violations in 3,081 s on 12 threads; SIGNOFF PASS srf_engine, 29 passed; flat setup +8.1 ps at SS, flat hold +4.0 ps at FF, flat skew 64.8 / 71.7 ps"
release-2d3d10c-tile,force_tile,final,3.5,0.0,8.0,0,0,7082,50407,"release build from an empty folder: make release SIGNOFF PASS force_tile, 27 passed; figures equal those of 243ea58"
release-2d3d10c-top,srf_engine,final,38.8,0.0,3.7,0,0,8114,54204,"release build from an empty folder: detailed route 0 violations in 3,735 s on 12 threads, ECO swaps differing from 243ea58; make release SIGNOFF PASS srf_engine, 30 passed"
