`verilator_config

// the kit's SRAM model is read as it is shipped
lint_off -file "*/platforms/asap7/verilog/fakeram_256x128.v"
