source /opt/signoff/sdc.tcl

# shift clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks core_clk]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# shift mode
# scan_en is high for the whole shift, so every flop takes its scan input and every clock gate is open. It is
# held at the scan flops' SE pins only: OpenSTA passes no clock through a clock gate whose SE is held at 1, which
# would leave every register behind a gate untimed. Left free at the gates, the gated clocks are timed as passing,
# and the gates' enable checks are timed as well.
set scan_flops [get_cells -hierarchical -quiet -filter "ref_name =~ SDF*"]
if {[llength $scan_flops]} {
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
}

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 2 [all_outputs]

# scan chain hop
# Each chain leaves a tile from a falling-edge flop and enters the next tile at a rising-edge flop.
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -clock_fall -max 2560 [get_ports scan_in[*]]
set_input_delay {*}$outside -clock_fall -min -100 [get_ports scan_in[*]]
set_output_delay {*}$outside -max 2560 [get_ports scan_out[*]]
set_output_delay {*}$outside -min -100 [get_ports scan_out[*]]

# other ports
set neighbour_inputs [get_ports {src_in[*] res_in[*] res_in_valid res_out_ready}]
set_input_delay {*}$outside -clock_fall -max 2560 $neighbour_inputs
set_input_delay {*}$outside -clock_fall -min -100 $neighbour_inputs
set_output_delay {*}$outside -max 2560 [get_ports {src_out[*] res_out[*] res_out_valid res_in_ready}]
set_output_delay {*}$outside -min -100 [get_ports {src_out[*] res_out[*] res_out_valid res_in_ready}]

# north inputs from the column register, launched on the falling edge as in functional mode
set_input_delay {*}$outside -clock_fall -max 196 [get_ports {rst_n test_mode}]
set_input_delay {*}$outside -clock_fall -min -100 [get_ports {rst_n test_mode}]

# scan_en reaches the clock gates' test enable unheld, from the top's buffers, with the budget of a shift hop
set_input_delay {*}$outside -clock_fall -max 2560 [get_ports scan_en]
set_input_delay {*}$outside -clock_fall -min -100 [get_ports scan_en]
