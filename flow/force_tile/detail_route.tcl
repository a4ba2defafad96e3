source $::env(PROJECT_ROOT)/flow/common/open_stage.tcl
source $::env(PROJECT_ROOT)/flow/force_tile/settings.tcl
read_libraries
read_db $::env(BUILD_DIR)/5_1_global_route.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $clock_layers
if {![grt::have_routes]} {
  error "detail_route: 5_1_global_route.odb holds no global routes"
}

detailed_route -output_drc $::env(BUILD_DIR)/5_2_route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
check_antennas
if {![design_is_routed]} {
  error "detail_route: some nets are not routed"
}
report_design_area

write_db $::env(BUILD_DIR)/5_2_route.odb
