ROOT := $(abspath ../../..)
RTL := $(ROOT)/rtl
BUILD := $(ROOT)/build/unit_test
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_MODELS := $(KIT)/sg13g2_io/verilog/sg13g2_io.v \
              $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
              $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v

TAP_RTL := $(RTL)/fbc_tap.sv $(RTL)/fbc_tap_controller.sv $(RTL)/fbc_boundary_scan.sv $(RTL)/fbc_sync.sv
MBIST_RTL := $(RTL)/fbc_mbist.sv $(RTL)/fbc_sync.sv

VERILATOR := verilator
SIM_FLAGS := --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND

.PHONY: all lint tap mbist chip chip_jtag clean

all: lint tap mbist chip chip_jtag

lint:
	$(VERILATOR) --lint-only -Wall --top-module fbc_tap $(TAP_RTL)
	$(VERILATOR) --lint-only -Wall --top-module fbc_mbist $(MBIST_RTL)

tap:
	$(VERILATOR) $(SIM_FLAGS) --Mdir $(BUILD)/tap --top-module tb_fbc_tap tb_fbc_tap.sv $(TAP_RTL)
	$(BUILD)/tap/Vtb_fbc_tap | tee $(BUILD)/tap.log
	grep -q "^PASS" $(BUILD)/tap.log

mbist:
	$(VERILATOR) $(SIM_FLAGS) --Mdir $(BUILD)/mbist --top-module tb_fbc_mbist tb_fbc_mbist.sv fbc_mbist_macro_model.sv $(MBIST_RTL)
	$(BUILD)/mbist/Vtb_fbc_mbist | tee $(BUILD)/mbist.log
	grep -q "^PASS" $(BUILD)/mbist.log

# The SRAM model needs FUNCTIONAL, and the kit files carry a timescale that rtl/ does not
chip:
	$(VERILATOR) --lint-only -Wall --timescale 1ns/1ps -DFUNCTIONAL --top-module fbc_chip kit_models.vlt $(RTL)/*.sv $(KIT_MODELS)

chip_jtag:
	$(VERILATOR) $(SIM_FLAGS) -DFUNCTIONAL --Mdir $(BUILD)/chip_jtag --top-module tb_fbc_chip_jtag kit_models.vlt \
	  tb_fbc_chip_jtag.sv $(RTL)/*.sv $(KIT_MODELS)
	$(BUILD)/chip_jtag/Vtb_fbc_chip_jtag | tee $(BUILD)/chip_jtag.log
	grep -q "^PASS" $(BUILD)/chip_jtag.log

clean:
	rm -rf $(BUILD)/tap $(BUILD)/mbist $(BUILD)/chip_jtag $(BUILD)/tap.log $(BUILD)/mbist.log $(BUILD)/chip_jtag.log
