ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/codec
CASES := $(ROOT)/tests/cases

# RTL can point at a modified copy of rtl/ to show that a bench catches a fault.
RTL ?= $(ROOT)/rtl

ENCODER_RTL := $(addprefix $(RTL)/,fbc_encoder.sv fbc_packer.sv fbc_candidate_loop.sv fbc_code_length.sv fbc_ycocg_forward.sv)
DECODER_RTL := $(addprefix $(RTL)/,fbc_decoder.sv fbc_unpacker.sv fbc_reconstruct.sv fbc_chroma_interp.sv fbc_ycocg_inverse.sv)

VERILATOR := verilator --binary --timing -j 4 --assert -Wno-fatal -Wno-lint -Wno-style

# A run passes when it prints PASS and no error or failed assertion.
define run
	@cd $(ROOT) && $(1) > $(2) 2>&1; grep -E '^(PASS|FAIL)' $(2); grep -q '^PASS' $(2) && ! grep -qE '^(FAIL|ERROR|%Error)' $(2)
endef

.PHONY: all lint encoder encoder-sizes decoder loop icarus synth clean

all: lint encoder encoder-sizes decoder loop icarus

# LINT
lint:
	for n in 4 6 8; do verilator --lint-only -Wall -GCANDIDATES=$$n --top-module fbc_encoder $(ENCODER_RTL) || exit 1; done
	verilator --lint-only -Wall --top-module fbc_decoder $(DECODER_RTL)

# ENCODER
$(BUILD)/encoder_%/tb: tb_fbc_encoder.sv $(ENCODER_RTL)
	mkdir -p $(dir $@)
	$(VERILATOR) -GCANDIDATES=$* --top-module tb_fbc_encoder -Mdir $(dir $@) -o tb $< $(ENCODER_RTL)

$(BUILD)/cases_%/segments.memh: $(ROOT)/model/fbc_model.py $(ROOT)/model/gen_cases.py
	python3 $(ROOT)/model/gen_cases.py --candidates $* --out $(dir $@)

encoder: $(BUILD)/encoder_8/tb
	$(call run,$<,$(BUILD)/encoder_8.log)
	$(call run,$< +stall=30,$(BUILD)/encoder_8_stall.log)
	$(call run,$< +bubble,$(BUILD)/encoder_8_bubble_short.log)
	$(call run,$< +bubble +line_segments=2,$(BUILD)/encoder_8_bubble.log)
	$(call run,$< +bubble +line_segments=5 +stall=60,$(BUILD)/encoder_8_bubble_stall.log)
	$(call run,$< +stall=20 +reset_at=100,$(BUILD)/encoder_8_reset.log)

encoder-sizes: $(BUILD)/encoder_4/tb $(BUILD)/encoder_6/tb $(BUILD)/cases_4/segments.memh $(BUILD)/cases_6/segments.memh
	$(call run,$(BUILD)/encoder_4/tb +cases=$(BUILD)/cases_4/segments.memh +stall=20,$(BUILD)/encoder_4.log)
	$(call run,$(BUILD)/encoder_6/tb +cases=$(BUILD)/cases_6/segments.memh +stall=20,$(BUILD)/encoder_6.log)

# DECODER
$(BUILD)/decoder/tb: tb_fbc_decoder.sv $(DECODER_RTL)
	mkdir -p $(dir $@)
	$(VERILATOR) --top-module tb_fbc_decoder -Mdir $(dir $@) -o tb $< $(DECODER_RTL)

decoder: $(BUILD)/decoder/tb
	$(call run,$<,$(BUILD)/decoder.log)
	$(call run,$< +latency=12 +stall=40,$(BUILD)/decoder_stall.log)
	$(call run,$< +latency=30 +stall=70,$(BUILD)/decoder_latency.log)
	$(call run,$< +latency=12 +stall=40 +reset_at=100,$(BUILD)/decoder_reset.log)

# ENCODER INTO DECODER
$(BUILD)/loop/tb: tb_fbc_codec_loop.sv $(ENCODER_RTL) $(DECODER_RTL)
	mkdir -p $(dir $@)
	$(VERILATOR) --top-module tb_fbc_codec_loop -Mdir $(dir $@) -o tb $< $(ENCODER_RTL) $(DECODER_RTL)

# Latency 26 returns words after up to 25 cycles, the most that still gives one code per
# cycle across segment boundaries, so the decoder figure stays at 32 cycles a segment.
loop: $(BUILD)/loop/tb
	$(call run,$< +ready=1 +encoder_cycles=2560 +decoder_cycles=2560,$(BUILD)/loop_noise.log)
	$(call run,$< +ready=1 +latency=26 +encoder_cycles=2560 +decoder_cycles=2560,$(BUILD)/loop_noise_latency.log)
	$(call run,$< +stall=30 +ready=0 +ready_percent=40 +latency=10 +encoder_cycles=2560 +decoder_cycles=2560,$(BUILD)/loop_noise_stall.log)
	$(call run,$< +in=$(CASES)/stall_1280.in.memh +out=$(CASES)/stall_1280.out.memh +lines=2 +bubble +ready=2 +encoder_cycles=2561 +decoder_cycles=2560,$(BUILD)/loop_bubble.log)
	$(call run,$< +in=$(CASES)/edges_256.in.memh +out=$(CASES)/edges_256.out.memh +lines=4 +width=256 +stall=20 +ready=0 +encoder_cycles=512 +decoder_cycles=512,$(BUILD)/loop_edges.log)
	$(call run,$< +in=$(CASES)/edges_256.in.memh +out=$(CASES)/budget_256.out.memh +lines=4 +width=256 +budget=163 +encoder_cycles=512 +decoder_cycles=512,$(BUILD)/loop_budget.log)
	$(call run,$< +in=$(CASES)/edges_256.in.memh +out=$(CASES)/force_256.out.memh +lines=4 +width=256 +force_step=3 +encoder_cycles=512 +decoder_cycles=512,$(BUILD)/loop_force.log)
	$(call run,$< +in=$(CASES)/config_b_128.in.memh +out=$(CASES)/config_b_128.out.memh +lines=8 +width=128 +budget=180 +stall=40 +ready=0 +latency=20 +encoder_cycles=256 +decoder_cycles=256,$(BUILD)/loop_config_b.log)

# ICARUS
# The same benches in a four-state simulator, with assertions left to Verilator.
ICARUS := iverilog -g2012 -gno-assertions

$(BUILD)/icarus/encoder.vvp: tb_fbc_encoder.sv $(ENCODER_RTL)
	mkdir -p $(dir $@)
	$(ICARUS) -s tb_fbc_encoder -o $@ $< $(ENCODER_RTL)

$(BUILD)/icarus/decoder.vvp: tb_fbc_decoder.sv $(DECODER_RTL)
	mkdir -p $(dir $@)
	$(ICARUS) -s tb_fbc_decoder -o $@ $< $(DECODER_RTL)

$(BUILD)/icarus/loop.vvp: tb_fbc_codec_loop.sv $(ENCODER_RTL) $(DECODER_RTL)
	mkdir -p $(dir $@)
	$(ICARUS) -s tb_fbc_codec_loop -o $@ $< $(ENCODER_RTL) $(DECODER_RTL)

icarus: $(BUILD)/icarus/encoder.vvp $(BUILD)/icarus/decoder.vvp $(BUILD)/icarus/loop.vvp
	$(call run,vvp -n $(BUILD)/icarus/encoder.vvp +stall=30,$(BUILD)/icarus/encoder_stall.log)
	$(call run,vvp -n $(BUILD)/icarus/encoder.vvp +bubble +line_segments=5 +stall=60,$(BUILD)/icarus/encoder_bubble_stall.log)
	$(call run,vvp -n $(BUILD)/icarus/encoder.vvp +stall=20 +reset_at=100,$(BUILD)/icarus/encoder_reset.log)
	$(call run,vvp -n $(BUILD)/icarus/decoder.vvp +latency=30 +stall=70,$(BUILD)/icarus/decoder_latency.log)
	$(call run,vvp -n $(BUILD)/icarus/decoder.vvp +latency=12 +stall=40 +reset_at=100,$(BUILD)/icarus/decoder_reset.log)
	$(call run,vvp -n $(BUILD)/icarus/loop.vvp +stall=30 +ready=0 +ready_percent=40 +latency=10 +encoder_cycles=2560 +decoder_cycles=2560,$(BUILD)/icarus/loop_noise_stall.log)
	$(call run,vvp -n $(BUILD)/icarus/loop.vvp +in=$(CASES)/stall_1280.in.memh +out=$(CASES)/stall_1280.out.memh +lines=2 +bubble +ready=2 +encoder_cycles=2561 +decoder_cycles=2560,$(BUILD)/icarus/loop_bubble.log)
	$(call run,vvp -n $(BUILD)/icarus/loop.vvp +in=$(CASES)/config_b_128.in.memh +out=$(CASES)/config_b_128.out.memh +lines=8 +width=128 +budget=180 +stall=40 +ready=0 +latency=20 +encoder_cycles=256 +decoder_cycles=256,$(BUILD)/icarus/loop_config_b.log)

# GENERIC CELL COUNTS
synth:
	mkdir -p $(BUILD)/synth
	for n in 4 6 8; do yosys -q -l $(BUILD)/synth/encoder_$$n.log -p "read_slang -G CANDIDATES=$$n $(ENCODER_RTL) --top fbc_encoder; hierarchy -top fbc_encoder; synth -flatten -top fbc_encoder; stat" > /dev/null || exit 1; done
	yosys -q -l $(BUILD)/synth/decoder.log -p "read_slang $(DECODER_RTL) --top fbc_decoder; hierarchy -top fbc_decoder; synth -flatten -top fbc_decoder; stat" > /dev/null
	grep -H ' cells$$' $(BUILD)/synth/encoder_*.log $(BUILD)/synth/decoder.log

clean:
	rm -rf $(BUILD)/encoder_* $(BUILD)/decoder* $(BUILD)/loop* $(BUILD)/cases_* $(BUILD)/icarus $(BUILD)/synth
