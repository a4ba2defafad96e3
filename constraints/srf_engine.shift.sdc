# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fab_clk -period 10000 [get_ports fab_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan shift with the test bypasses on
# scan_en is high for the whole shift, so every flop takes its scan input and every clock gate is open. It is
# held at the scan flops' SE pins only: OpenSTA passes no clock through a clock gate whose SE is held at 1, which
# would leave every register behind a gate untimed. Left free at the gates, the gated clocks are timed as passing,
# and the gates' enable checks are timed as well.
set scan_flops [get_cells -hierarchical -quiet -filter "ref_name =~ SDF*"]
if {[llength $scan_flops]} {
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
}
set_case_analysis 1 [get_ports test_mode]

# shift runs with both resets released
set_case_analysis 1 [get_ports core_rst_n]
set_case_analysis 1 [get_ports fab_rst_n]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so it takes twice the derate, on its setup and hold checks too. A check
# takes only the -cell_check derate, and a hold check takes the early one, so both are 1.10 to grow the 50 ps
# setup and hold to 55 ps.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x128]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# scan ports: chains 0 to 10 are compute-domain, chain 11 fabric-domain
source /opt/signoff/sdc.tcl
set compute_clock [at_mean_arrival core_clk]
set fabric_clock [at_mean_arrival fab_clk]
set compute_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set compute_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$compute_clock -max 2000 $compute_scan_inputs
set_input_delay {*}$compute_clock -min 0 $compute_scan_inputs
set_output_delay {*}$compute_clock -max 2000 $compute_scan_outputs
set_output_delay {*}$compute_clock -min 0 $compute_scan_outputs
set_input_delay {*}$fabric_clock -max 2000 [get_ports {scan_in[11]}]
set_input_delay {*}$fabric_clock -min 0 [get_ports {scan_in[11]}]

# scan_en is held at the scan flops only, so it reaches the clock gates' test enable in both domains
set_input_delay {*}$compute_clock -max 2000 [get_ports scan_en]
set_input_delay {*}$compute_clock -min 0 [get_ports scan_en]
set_input_delay {*}$fabric_clock -max 2000 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric_clock -min 0 -add_delay [get_ports scan_en]
set_output_delay {*}$fabric_clock -max 2000 [get_ports {scan_out[11]}]
set_output_delay {*}$fabric_clock -min 0 [get_ports {scan_out[11]}]

# fabric and result ports keep their functional budgets
set fabric_inputs [get_ports {fabric_valid fabric_data[*] result_ready}]
set fabric_outputs [get_ports {fabric_ready result_valid result_data[*]}]
set_input_delay {*}$fabric_clock -max 500 $fabric_inputs
set_input_delay {*}$fabric_clock -min 0 $fabric_inputs
set_output_delay {*}$fabric_clock -max 560 $fabric_outputs
set_output_delay {*}$fabric_clock -min 0 $fabric_outputs

# crossings
# Gray pointers and the clear handshake enter srf_sync. Their paths are bounded by the shorter functional
# period, so that the bits of a pointer arrive within one cycle of each other, and hold has no meaning across
# the domains.
set synchronizer_inputs [get_pins -hierarchical */first_stage*/D]
set_max_delay -ignore_clock_latency 943 -from [all_registers -clock_pins] -to $synchronizer_inputs
set_false_path -hold -from [all_registers -clock_pins] -to $synchronizer_inputs

# The entries of a crossing FIFO are read in the other domain only after the synchronized write pointer shows
# them, at least two cycles after the write. The read path is bounded by the shorter functional period, and hold
# has no meaning for it.
set fabric_entries [get_cells u_fabric_fifo/g_entry*value*]
set result_entries [get_cells u_result_fifo/g_entry*value*]
set_max_delay -ignore_clock_latency 943 -from $fabric_entries -to [get_clocks core_clk]
set_false_path -hold -from $fabric_entries -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 943 -from $result_entries -to [get_clocks fab_clk]
set_false_path -hold -from $result_entries -to [get_clocks fab_clk]
