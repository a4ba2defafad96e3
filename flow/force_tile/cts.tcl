source $::env(PROJECT_ROOT)/flow/force_tile/open_corners.tcl
source $::env(PROJECT_ROOT)/flow/force_tile/reports.tcl
source $::env(PROJECT_ROOT)/flow/force_tile/clock_buffers.tcl
source $::env(PROJECT_ROOT)/flow/force_tile/settings.tcl
open_corners $::env(BUILD_DIR)/3_place.odb $::env(SDC_FILE)
set block [ord::get_db_block]
set_routing_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# scan enable tree
# The functional constraints hold scan_en at 0, which keeps it out of buffer_ports and repair_design, and
# insert_buffer crashes on a port net. The port buffer is therefore made in odb, and the constant is lifted
# while repair_design builds the tree behind it.
set before [llength [$block getInsts]]
set port [$block findBTerm scan_en]
set port_net [$port getNet]
set enable_net [odb::dbNet_create $block scan_enable]
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  $iterm disconnect
  [$inst findITerm $pin] connect $enable_net
}
set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_enable_buffer] scan_enable_port_buffer]
[$port_buffer findITerm A] connect $port_net
[$port_buffer findITerm Y] connect $enable_net
set pin_box [$port getBBox]
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
$port_buffer setLocation [$pin_box xMin] [expr {[[$block getCoreArea] yMax] - $site_height}]
$port_buffer setPlacementStatus PLACED
global_connect
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
puts "cts: [expr {[llength [$block getInsts]] - $before}] cells added by the scan enable tree and repair_design"

# clock tree
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable -repair_clock_nets
detailed_placement
report_cts

# port registers centred on the mean arrival
# The tree builder pads the ungated branch with delay buffers until it matches the latest gated branch, which puts
# the registers at the ports, all on that branch, about 50 ps after the mean at SS. Their output budgets count from
# the mean, so delay buffers on their clock paths are taken out again, the most shared first, while the port
# registers stay later than the mean by more than half a buffer.
set_propagated_clock [get_clocks core_clk]
estimate_parasitics -placement
set neighbour_inputs [get_ports {src_in[*] res_in[*] res_in_valid res_out_ready scan_in[*]}]
set port_registers {}
foreach inst [concat [get_fanin -to [all_outputs] -flat -startpoints_only -only_cells] \
  [get_fanout -from $neighbour_inputs -flat -endpoints_only -only_cells]] {
  lappend port_registers [[sta::sta_to_db_inst $inst] getName]
}
set port_registers [lsort -unique $port_registers]
set removed 0
while {1} {
  set offsets [port_register_offset core_clk $port_registers slow]
  lassign $offsets offset registers
  set chains {}
  foreach name $port_registers {
    foreach buffer [clock_path_buffers [$block findInst $name] delaybuf_*] {
      dict incr chains $buffer
    }
  }
  puts [format "cts: %d port registers %.1f ps after the mean at slow, %d delay buffers on their paths" \
    $registers $offset [dict size $chains]]
  if {![dict size $chains] || $offset < $clock_trim_limit_ps} break
  set buffer [lindex [lsort -stride 2 -index 1 -integer -decreasing $chains] 0]
  remove_clock_buffer [$block findInst $buffer]
  incr removed
  estimate_parasitics -placement
}
puts "cts: $removed delay buffers taken out of the port registers' clock paths"

# Port budgets count from the mean clock arrival, so the constraints are read again over the built tree.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
foreach line [corner_timing_lines] {
  puts "cts: before repair, $line"
}

# setup and hold repair at both corners
repair_timing -setup -setup_margin $setup_margin_ps
repair_timing -hold -hold_margin $hold_margin_ps
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
foreach line [concat [corner_timing_lines] [clock_insertion_lines core_clk]] {
  puts "cts: $line"
}
report_design_area

write_db $::env(BUILD_DIR)/4_1_cts.odb
