source flow/srf_engine/corners.tcl
read_corners 4_cts
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]

# The tiles obstruct M1 to M5 in their abstract, so over the tiles only M6 and M7 are left to the top.
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $layer_adjustment
pin_access
global_route -congestion_report_file $build/5_1_congestion.rpt -verbose

estimate_parasitics -global_routing
report_corners "global route"

# hold with the routed wires, scan inputs included
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
detailed_placement
global_route -end_incremental -congestion_report_file $build/5_1_congestion_repair.rpt

# the kit has no antenna rules, so this finds nothing unless they change
check_antennas
estimate_parasitics -global_routing
report_corners "global route, after repair"
report_checks -path_delay max -format end -group_path_count 5

write_db $build/5_1_global_route.odb
