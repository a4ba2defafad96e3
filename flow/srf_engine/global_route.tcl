source flow/srf_engine/corners.tcl
source flow/srf_engine/clock_latency.tcl
read_corners 4_cts
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]

# The tiles obstruct M1 to M5 in their abstract, so over the tiles only M6 and M7 are left to the top.
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $layer_adjustment
pin_access
global_route -congestion_report_file $build/5_1_congestion.rpt -verbose

estimate_parasitics -global_routing
report_corners "global route"

# the compute clock levelled again on the routes, and clock nets with slow edges given stronger drivers
set block [ord::get_db_block]
source flow/srf_engine/clock_edit.tcl
source flow/srf_engine/clock_balance.tcl
# After the balance's incremental edits the repair below stopped on EST-0104 (inconsistent parasitics state), so
# the design is routed afresh and estimated again before it.
global_route -congestion_report_file $build/5_1_congestion_balanced.rpt
estimate_parasitics -placement
estimate_parasitics -global_routing
report_corners "global route, clock balanced"

# Setup and hold with the routed wires, scan inputs included for hold. The first global route of the split top
# tap read -121.9 ps at SS from the fabric FIFO's head slot through an AOI21x1 on a long wire (246 ps) to the
# config registers' clock gates, which the placement estimate had passed. Setup repair here once lengthened the
# unbuffered channel reset nets; those nets now have repeaters from placement on.
global_route -start_incremental
repair_design -max_wire_length $max_wire_length -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -repair_tns 0 -max_passes $setup_repair_passes -max_iterations $setup_repair_iterations \
    -skip_last_gasp -skip_gate_cloning
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_timing -hold -hold_margin $hold_margin

# The tiles' scan inputs hold against the tile's view, whose chain heads need about 141 ps at FF, at the end of
# long wires from the ports and from the next tile. The release build of a612dea left them at +9.8 ps at FF here
# and read -16.5 ps on the routed wires (g_column[0].u_tile_south/scan_in[1] from scan_in[5]), which the ECO's
# swaps could not mend. Each tile scan input under scan_in_hold_margin at FF gets BUFx2 stages at its pin, one
# at a time, up to six.
set scan_in_hold_margin 35.0
set scan_in_hold_buffer BUFx2_ASAP7_75t_R
set scan_in_buffers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} continue
    foreach iterm [$inst getITerms] {
        if {![string match scan_in* [[$iterm getMTerm] getName]]} continue
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        for {set stage 0} {$stage < 6} {incr stage} {
            set path [lindex [find_timing_paths -to [get_pins $name] -path_delay min -corner ff] 0]
            if {$path eq "" || [get_property $path slack] >= $scan_in_hold_margin} break
            lassign [centre [$iterm getBBox]] x y
            insert_buffer -buffer_cell $scan_in_hold_buffer -load_pins [get_pins $name] -location [list $x $y] \
                -buffer_name scan_in_hold_[incr scan_in_buffers] -net_name scan_in_hold_net_$scan_in_buffers
            estimate_parasitics -global_routing
        }
        if {$stage} {
            set path [lindex [find_timing_paths -to [get_pins $name] -path_delay min -corner ff] 0]
            puts [format "global route: %d hold stages at %s, %.1f ps at ff" $stage $name [get_property $path slack]]
        }
    }
}
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
detailed_placement
global_route -end_incremental -congestion_report_file $build/5_1_congestion_repair.rpt

# the kit has no antenna rules, so this finds nothing unless they change
check_antennas
estimate_parasitics -global_routing
report_corners "global route, after repair"
report_checks -path_delay max -format end -group_path_count 5
report_clock_latencies core_clk

write_db $build/5_1_global_route.odb
