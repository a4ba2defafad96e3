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
# The port budgets count from the register at the mean clock arrival, which the constraints find when they are
# read, so they are read again over the routes, as sign-off reads them with extracted wires.
estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
foreach line [corner_timing_lines] {
  puts "global_route: before repair, $line"
}
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $setup_margin_ps
repair_timing -hold -hold_margin $hold_margin_ps
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/5_1_global_route_congestion_repair.rpt

# The legalized repair buffers and their new routes move hold again: in the release build at the 126 um outline,
# hold at FF read +10.0 ps after the repair and -8.5 ps once the incremental route was done, and the routed tile
# then missed by 5.0 ps before its ECO swaps. A second round repairs on the new routes.
estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
foreach line [corner_timing_lines] {
  puts "global_route: after the first repair, $line"
}
# The routed tile of 5520dfd read 369 ps at SS on the 119 loads of one BUFx10 net, which the global route had left
# at 305 ps after the first round's hold buffers and new routes, against the 320 ps limit. Design repair therefore
# runs again in the second round.
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $setup_margin_ps
repair_timing -hold -hold_margin $hold_margin_ps
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/5_1_global_route_congestion_repair2.rpt
check_placement -verbose

# ASAP7 has no antenna rules, so this only confirms that the router's rules read none.
check_antennas

estimate_parasitics -global_routing
foreach line [concat [corner_timing_lines] [clock_insertion_lines core_clk]] {
  puts "global_route: $line"
}
report_design_area

write_db $::env(BUILD_DIR)/5_1_global_route.odb
