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
# Slew and capacitance margins of the design repair at global route, in percent. Routed wires load the lower
# metals more than the global route's estimate: the routed tile of the 126 um outline read 332.3 ps at FF on 31
# pins of one BUFx10 net with 87 loads, against the limit of 320 ps, after a repair without margin had passed it.
set repair_slew_margin 20
set repair_cap_margin 20

# global route
set layer_adjustments {M2 0.3 M3 0.25 M4 0.25 M5 0.25}
set congestion_iterations 100

# detailed route
set route_end_iteration 64
