ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit_host

# RTL can point at a modified copy of rtl/ to show that the bench catches a fault.
RTL ?= $(ROOT)/rtl
SEED ?= 1

HOST_RX_RTL := $(RTL)/fbc_host_rx.sv $(RTL)/fbc_host_capture.sv $(RTL)/fbc_host_timing.sv \
               $(RTL)/fbc_async_fifo.sv $(RTL)/fbc_packet_parser.sv $(RTL)/fbc_line_former.sv \
               $(RTL)/fbc_sync.sv $(RTL)/fbc_reset_sync.sv

VERILATOR := verilator
SIM_FLAGS := --binary --timing --assert -j 4 --timescale 1ps/1ps -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND --no-sched-zero-delay

.PHONY: all lint sim seeds synth clean

all: lint sim

lint:
	$(VERILATOR) --lint-only -Wall --top-module fbc_host_rx $(filter-out %fbc_reset_sync.sv,$(HOST_RX_RTL))
	$(VERILATOR) --lint-only -Wall --top-module fbc_reset_sync $(RTL)/fbc_reset_sync.sv
	$(VERILATOR) --lint-only -Wall --top-module fbc_sync $(RTL)/fbc_sync.sv

sim:
	mkdir -p $(BUILD)
	$(VERILATOR) $(SIM_FLAGS) --Mdir $(BUILD)/sim --top-module tb_fbc_host_rx tb_fbc_host_rx.sv $(HOST_RX_RTL)
	$(BUILD)/sim/Vtb_fbc_host_rx +seed=$(SEED) | tee $(BUILD)/sim_$(SEED).log
	grep -q "^PASS" $(BUILD)/sim_$(SEED).log

seeds:
	for seed in 1 2 3 4 5 6 7 8; do $(MAKE) --no-print-directory sim SEED=$$seed || exit 1; done

synth:
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/synth.log -p "read_slang $(filter-out %fbc_reset_sync.sv,$(HOST_RX_RTL)) --top fbc_host_rx; synth -top fbc_host_rx; stat"

clean:
	rm -rf $(BUILD)/sim $(BUILD)/sim_*.log $(BUILD)/synth.log
