`verilator_config

// Kit cell and SRAM models are read as they are shipped
lint_off -file "*/sg13g2_stdcell/verilog/*"
lint_off -file "*/sg13g2_sram/verilog/*"
