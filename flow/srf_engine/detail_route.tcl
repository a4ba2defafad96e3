source flow/srf_engine/corners.tcl
read_corners 5_1_global_route
set_propagated_clock [all_clocks]

detailed_route -output_drc $build/5_route_drc.rpt -drc_report_iter_step 5 -droute_end_iter $route_iterations -verbose 1
check_antennas

set violations [detailed_route_num_drvs]
puts "detail_route: $violations violations left"
if {$violations} { error "detail_route: $violations violations left, see $build/5_route_drc.rpt" }

write_db $build/5_route.odb
