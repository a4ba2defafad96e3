# clock tree
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_layers M4-M5
set clock_wire_layer M5
set clock_trim_limit_ps 12
set scan_enable_buffer BUFx4_ASAP7_75t_L

# timing repair after the tree and after global routing
# Hold inside the tile reads 4 to 6 ps better alone than in the top's flat timing, so the margin covers that.
set setup_margin_ps 10
set hold_margin_ps 10

# global route
set layer_adjustments {M2 0.3 M3 0.25 M4 0.25 M5 0.25}
set congestion_iterations 100

# detailed route
set route_end_iteration 64
