# The netlist of this case has twenty buffers ahead of the fourth north tile's clock pin. Ideal clocks ignore
# them, so the tile's registers also get a latency, for the timing checks.
set_clock_latency 600 [get_pins -of_objects [get_cells {g_column[3].u_tile_north/*}] -filter "is_register_clock == 1"]
