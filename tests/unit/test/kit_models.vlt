`verilator_config

// The kit's cell, pad and SRAM models are used as delivered
lint_off -file "*/libs.ref/*"
lint_off -rule SPECIFYIGN -file "*/libs.ref/*"
