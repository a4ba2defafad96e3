[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2.0

# channel hop, from the falling edge to the next rising edge
[[timing.port]]
name = ["src_in*", "res_in", "res_in_valid", "res_out_ready", "scan_in*"]
modes = ["func"]
input_ns = [-0.1, 0.296]

[[timing.port]]
name = ["src_out*", "res_out", "res_out_valid", "res_in_ready", "scan_out*"]
modes = ["func"]
output_ns = [-0.1, 0.296]

# column reset register, launched on the falling edge
[[timing.port]]
name = ["rst_n", "test_mode"]
modes = ["func", "shift"]
input_ns = [-0.1, 0.196]

# shift
[[timing.port]]
name = ["src_in*", "res_in", "res_in_valid", "res_out_ready", "scan_in*", "scan_en"]
modes = ["shift"]
input_ns = [-0.1, 2.56]

[[timing.port]]
name = ["src_out*", "res_out", "res_out_valid", "res_in_ready", "scan_out*"]
modes = ["shift"]
output_ns = [-0.1, 2.56]
