source $::env(PROJECT_ROOT)/flow/force_tile/open_corners.tcl
source $::env(PROJECT_ROOT)/flow/force_tile/reports.tcl
source $::env(PROJECT_ROOT)/flow/force_tile/settings.tcl
open_corners $::env(BUILD_DIR)/4_1_cts.odb $::env(SDC_FILE) 1
set_routing_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# global route
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations $congestion_iterations \
  -congestion_report_file $::env(BUILD_DIR)/5_1_global_route_congestion.rpt -verbose

# repair on global route parasitics
estimate_parasitics -global_routing
foreach line [corner_timing_lines] {
  puts "global_route: before repair, $line"
}
repair_design
repair_timing -setup -setup_margin $setup_margin_ps
repair_timing -hold -hold_margin $hold_margin_ps
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/5_1_global_route_congestion_repair.rpt
check_placement -verbose

# ASAP7 has no antenna rules, so this only confirms that the router's rules read none.
check_antennas

estimate_parasitics -global_routing
foreach line [concat [corner_timing_lines] [clock_insertion_lines core_clk]] {
  puts "global_route: $line"
}
report_design_area

write_db $::env(BUILD_DIR)/5_1_global_route.odb
