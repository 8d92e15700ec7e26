ROOT := $(abspath ../../..)
RTL := $(ROOT)/rtl
BUILD := $(ROOT)/build/unit_core
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELLS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
SRAM := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Units written elsewhere can be replaced by stand-ins until they are in rtl/.
STANDINS ?=

LINE_BUFFER := $(RTL)/fbc_line_buffer.sv $(RTL)/fbc_sram.sv $(RTL)/fbc_mbist.sv $(RTL)/fbc_sync.sv
PANEL := $(RTL)/fbc_panel_tx.sv

VERILATOR := verilator
SIM_FLAGS := --binary --timing --assert -j 4 --timescale 1ns/1ps -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN

.PHONY: all lint elaborate line_buffer line_buffer_sof_count line_buffer_first_lines line_buffer_last_line line_buffer_late_rule broken panel panel_follow panel_broken core icarus clean

all: lint elaborate line_buffer line_buffer_sof_count line_buffer_first_lines line_buffer_last_line line_buffer_late_rule broken panel panel_follow panel_broken core icarus

lint:
	$(VERILATOR) --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps -DFUNCTIONAL --top-module fbc_core \
	  kit.vlt -y $(RTL) $(STANDINS) $(CELLS) $(SRAM) $(RTL)/fbc_core.sv

# Elaboration of the core in Yosys, with the kit cells and macro as black boxes
elaborate:
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/elaborate.log -p "read_liberty -lib $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib; \
	  read_liberty -lib $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib; \
	  read_slang $(filter-out $(RTL)/fbc_chip.sv,$(wildcard $(RTL)/*.sv)) $(STANDINS) --top fbc_core; \
	  hierarchy -check -top fbc_core"

line_buffer:
	mkdir -p $(BUILD)
	$(VERILATOR) $(SIM_FLAGS) --Mdir $(BUILD)/line_buffer --top-module tb_fbc_line_buffer \
	  tb_fbc_line_buffer.sv $(LINE_BUFFER) $(SRAM)
	$(BUILD)/line_buffer/Vtb_fbc_line_buffer +test=all | tee $(BUILD)/line_buffer_all.log
	grep -q "^PASS" $(BUILD)/line_buffer_all.log
	$(BUILD)/line_buffer/Vtb_fbc_line_buffer +test=reset_during_bist | tee $(BUILD)/line_buffer_reset.log
	grep -q "^PASS" $(BUILD)/line_buffer_reset.log
	$(BUILD)/line_buffer/Vtb_fbc_line_buffer +test=test_mode | tee $(BUILD)/line_buffer_test_mode.log
	grep -q "^PASS" $(BUILD)/line_buffer_test_mode.log
	$(BUILD)/line_buffer/Vtb_fbc_line_buffer +test=bist_fault | tee $(BUILD)/line_buffer_bist_fault.log
	grep -q "^PASS" $(BUILD)/line_buffer_bist_fault.log
	$(BUILD)/line_buffer/Vtb_fbc_line_buffer +test=skipped_slot | tee $(BUILD)/line_buffer_skipped.log
	grep -q "^PASS" $(BUILD)/line_buffer_skipped.log
	$(BUILD)/line_buffer/Vtb_fbc_line_buffer +test=frame_start | tee $(BUILD)/line_buffer_frame_start.log
	grep -q "^PASS" $(BUILD)/line_buffer_frame_start.log
	$(BUILD)/line_buffer/Vtb_fbc_line_buffer +test=slot_lap | tee $(BUILD)/line_buffer_slot_lap.log
	grep -q "^PASS" $(BUILD)/line_buffer_slot_lap.log
	$(BUILD)/line_buffer/Vtb_fbc_line_buffer +test=two_dues | tee $(BUILD)/line_buffer_two_dues.log
	grep -q "^PASS" $(BUILD)/line_buffer_two_dues.log
	$(BUILD)/line_buffer/Vtb_fbc_line_buffer +test=line_length | tee $(BUILD)/line_buffer_line_length.log
	grep -q "^PASS" $(BUILD)/line_buffer_line_length.log
	$(BUILD)/line_buffer/Vtb_fbc_line_buffer +test=frame_end | tee $(BUILD)/line_buffer_frame_end.log
	grep -q "^PASS" $(BUILD)/line_buffer_frame_end.log
	$(BUILD)/line_buffer/Vtb_fbc_line_buffer +test=sof_take | tee $(BUILD)/line_buffer_sof_take.log
	grep -q "^PASS" $(BUILD)/line_buffer_sof_take.log
	$(BUILD)/line_buffer/Vtb_fbc_line_buffer +test=missing_sof | tee $(BUILD)/line_buffer_missing_sof.log
	grep -q "^PASS" $(BUILD)/line_buffer_missing_sof.log
	$(BUILD)/line_buffer/Vtb_fbc_line_buffer +test=late_mark | tee $(BUILD)/line_buffer_late_mark.log
	grep -q "^PASS" $(BUILD)/line_buffer_late_mark.log

# The line buffer of commit 5177082 learns a frame's line count only at the
# next frame's first word and has no port for it before then. It must fail the
# missing line request in that word's cycle, which abandons the new frame's
# first line.
line_buffer_sof_count:
	mkdir -p $(BUILD)/sof_count_rtl
	git -C $(ROOT) show 5177082:rtl/fbc_line_buffer.sv > $(BUILD)/sof_count_rtl/fbc_line_buffer.sv
	$(VERILATOR) $(SIM_FLAGS) -DCOUNT_FROM_SOF -DWITHOUT_BUSY_NEXT -DWITHOUT_FRAME_LATE --Mdir $(BUILD)/sof_count --top-module tb_fbc_line_buffer \
	  tb_fbc_line_buffer.sv $(BUILD)/sof_count_rtl/fbc_line_buffer.sv $(RTL)/fbc_sram.sv $(RTL)/fbc_mbist.sv $(RTL)/fbc_sync.sv $(SRAM)
	! $(BUILD)/sof_count/Vtb_fbc_line_buffer +test=missing_sof > $(BUILD)/sof_count_missing_sof.log 2>&1
	grep -q "line 0 of the next frame not written" $(BUILD)/sof_count_missing_sof.log

# The line buffer of commit e7b41a8^ measures the host's line length from
# reset on, so it must fail the zero measure before two whole lines.
line_buffer_first_lines:
	mkdir -p $(BUILD)/first_lines_rtl
	git -C $(ROOT) show e7b41a8^:rtl/fbc_line_buffer.sv > $(BUILD)/first_lines_rtl/fbc_line_buffer.sv
	$(VERILATOR) $(SIM_FLAGS) -DWITHOUT_BUSY_NEXT -DWITHOUT_FRAME_LATE --Mdir $(BUILD)/first_lines --top-module tb_fbc_line_buffer \
	  tb_fbc_line_buffer.sv $(BUILD)/first_lines_rtl/fbc_line_buffer.sv $(RTL)/fbc_sram.sv $(RTL)/fbc_mbist.sv $(RTL)/fbc_sync.sv $(SRAM)
	! $(BUILD)/first_lines/Vtb_fbc_line_buffer +test=line_length > $(BUILD)/first_lines_line_length.log 2>&1
	grep -q "host_h_total [0-9]* at the first line start after reset" $(BUILD)/first_lines_line_length.log

# The line buffer of commit eb71186^ measures the host's line length as the
# mean of two lines alone, so it must fail the drop to the last line.
line_buffer_last_line:
	mkdir -p $(BUILD)/last_line_rtl
	git -C $(ROOT) show eb71186^:rtl/fbc_line_buffer.sv > $(BUILD)/last_line_rtl/fbc_line_buffer.sv
	$(VERILATOR) $(SIM_FLAGS) -DWITHOUT_BUSY_NEXT -DWITHOUT_FRAME_LATE --Mdir $(BUILD)/last_line --top-module tb_fbc_line_buffer \
	  tb_fbc_line_buffer.sv $(BUILD)/last_line_rtl/fbc_line_buffer.sv $(RTL)/fbc_sram.sv $(RTL)/fbc_mbist.sv $(RTL)/fbc_sync.sv $(SRAM)
	! $(BUILD)/last_line/Vtb_fbc_line_buffer +test=line_length > $(BUILD)/last_line_line_length.log 2>&1
	grep -q "host_h_total 250 at the first start after a line of 100 clocks" $(BUILD)/last_line_line_length.log

# The line buffer of commit 0f9e768 marks a frame late when the panel takes it
# two host line starts or more after its due, so it must fail the late take of
# a frame whose lines the buffer holds.
line_buffer_late_rule:
	mkdir -p $(BUILD)/late_rule_rtl
	git -C $(ROOT) show 0f9e768:rtl/fbc_line_buffer.sv > $(BUILD)/late_rule_rtl/fbc_line_buffer.sv
	$(VERILATOR) $(SIM_FLAGS) --Mdir $(BUILD)/late_rule --top-module tb_fbc_line_buffer \
	  tb_fbc_line_buffer.sv $(BUILD)/late_rule_rtl/fbc_line_buffer.sv $(RTL)/fbc_sram.sv $(RTL)/fbc_mbist.sv $(RTL)/fbc_sync.sv $(SRAM)
	! $(BUILD)/late_rule/Vtb_fbc_line_buffer +test=late_mark > $(BUILD)/late_rule_late_mark.log 2>&1
	grep -q "frame_late at the take of a frame taken 3 host line starts after its due without an overflow" $(BUILD)/late_rule_late_mark.log

# Each of these runs must fail: a forbidden BIST sequence, busy late against
# bist_active, a line buffer whose A_BIST_EN register follows bist_active
# through a reset, one that reads every odd slot from the even slot's half of
# the macro, one that writes the line of a skipped slot, a wrapper that lets
# A_MEN through in test mode, a BIST compare blind to the low byte, and line
# buffers that ignore the lap bit of a slot, never start a frame early, grant
# a panel line that its host frame does not have, write lines beyond the
# record's v_active, measure the host's line length over one line only, raise
# frame_done a line late, or, at a take in the cycle of a frame's first word,
# drop the first line or never load the record.
broken: line_buffer
	! $(BUILD)/line_buffer/Vtb_fbc_line_buffer +test=bad_sequence > $(BUILD)/bad_sequence.log 2>&1
	grep -q "A_BIST_EN change" $(BUILD)/bad_sequence.log
	! $(BUILD)/line_buffer/Vtb_fbc_line_buffer +test=busy_late > $(BUILD)/busy_late.log 2>&1
	grep -q "without busy" $(BUILD)/busy_late.log
	mkdir -p $(BUILD)/broken_rtl
	sed -e '/if (launch_bist_men == 12.d0) begin/,/end/c\    launch_bist_en <= bist_active;' \
	  $(RTL)/fbc_line_buffer.sv > $(BUILD)/broken_rtl/fbc_line_buffer.sv
	! diff -q $(RTL)/fbc_line_buffer.sv $(BUILD)/broken_rtl/fbc_line_buffer.sv
	$(VERILATOR) $(SIM_FLAGS) --Mdir $(BUILD)/broken --top-module tb_fbc_line_buffer \
	  tb_fbc_line_buffer.sv $(BUILD)/broken_rtl/fbc_line_buffer.sv $(RTL)/fbc_sram.sv $(RTL)/fbc_mbist.sv $(RTL)/fbc_sync.sv $(SRAM)
	! $(BUILD)/broken/Vtb_fbc_line_buffer +test=reset_during_bist > $(BUILD)/broken_reset.log 2>&1
	grep -q "A_BIST_EN change" $(BUILD)/broken_reset.log
	sed -e 's/{read_line_slot\[0\], read_index}/{1'"'"'b0, read_index}/' \
	  $(RTL)/fbc_line_buffer.sv > $(BUILD)/broken_rtl/fbc_line_buffer.sv
	! diff -q $(RTL)/fbc_line_buffer.sv $(BUILD)/broken_rtl/fbc_line_buffer.sv
	$(VERILATOR) $(SIM_FLAGS) --Mdir $(BUILD)/broken --top-module tb_fbc_line_buffer \
	  tb_fbc_line_buffer.sv $(BUILD)/broken_rtl/fbc_line_buffer.sv $(RTL)/fbc_sram.sv $(RTL)/fbc_mbist.sv $(RTL)/fbc_sync.sv $(SRAM)
	! $(BUILD)/broken/Vtb_fbc_line_buffer +test=all > $(BUILD)/broken_address.log 2>&1
	grep -q "^FAIL" $(BUILD)/broken_address.log
	sed -e 's/ \&\& (word_sof || !slot_skipped\[write_slot\])//' \
	  $(RTL)/fbc_line_buffer.sv > $(BUILD)/broken_rtl/fbc_line_buffer.sv
	! diff -q $(RTL)/fbc_line_buffer.sv $(BUILD)/broken_rtl/fbc_line_buffer.sv
	$(VERILATOR) $(SIM_FLAGS) --Mdir $(BUILD)/broken --top-module tb_fbc_line_buffer \
	  tb_fbc_line_buffer.sv $(BUILD)/broken_rtl/fbc_line_buffer.sv $(RTL)/fbc_sram.sv $(RTL)/fbc_mbist.sv $(RTL)/fbc_sync.sv $(SRAM)
	! $(BUILD)/broken/Vtb_fbc_line_buffer +test=skipped_slot > $(BUILD)/broken_skipped.log 2>&1
	grep -q "line of a skipped slot written" $(BUILD)/broken_skipped.log
	sed -e 's/assign macro_men = men \&\& rst_n \&\& !test_mode;/assign macro_men = men \&\& rst_n;/' \
	  $(RTL)/fbc_sram.sv > $(BUILD)/broken_rtl/fbc_sram.sv
	! diff -q $(RTL)/fbc_sram.sv $(BUILD)/broken_rtl/fbc_sram.sv
	$(VERILATOR) $(SIM_FLAGS) --Mdir $(BUILD)/broken --top-module tb_fbc_line_buffer \
	  tb_fbc_line_buffer.sv $(RTL)/fbc_line_buffer.sv $(BUILD)/broken_rtl/fbc_sram.sv $(RTL)/fbc_mbist.sv $(RTL)/fbc_sync.sv $(SRAM)
	! $(BUILD)/broken/Vtb_fbc_line_buffer +test=test_mode > $(BUILD)/broken_test_mode.log 2>&1
	grep -q "macro accesses in test mode" $(BUILD)/broken_test_mode.log
	sed -e 's/compare_valid \&\& !bist_fail \&\& rdata != expected/compare_valid \&\& !bist_fail \&\& rdata[63:8] != expected[63:8]/' \
	  $(RTL)/fbc_sram.sv > $(BUILD)/broken_rtl/fbc_sram.sv
	! diff -q $(RTL)/fbc_sram.sv $(BUILD)/broken_rtl/fbc_sram.sv
	$(VERILATOR) $(SIM_FLAGS) --Mdir $(BUILD)/broken --top-module tb_fbc_line_buffer \
	  tb_fbc_line_buffer.sv $(RTL)/fbc_line_buffer.sv $(BUILD)/broken_rtl/fbc_sram.sv $(RTL)/fbc_mbist.sv $(RTL)/fbc_sync.sv $(SRAM)
	! $(BUILD)/broken/Vtb_fbc_line_buffer +test=bist_fault > $(BUILD)/broken_compare.log 2>&1
	grep -q "fault not reported" $(BUILD)/broken_compare.log
	sed -e 's/slot_lap\[read_slot\] == read_lap/1'"'"'b1/' \
	  $(RTL)/fbc_line_buffer.sv > $(BUILD)/broken_rtl/fbc_line_buffer.sv
	! diff -q $(RTL)/fbc_line_buffer.sv $(BUILD)/broken_rtl/fbc_line_buffer.sv
	$(VERILATOR) $(SIM_FLAGS) --Mdir $(BUILD)/broken --top-module tb_fbc_line_buffer \
	  tb_fbc_line_buffer.sv $(BUILD)/broken_rtl/fbc_line_buffer.sv $(RTL)/fbc_sram.sv $(RTL)/fbc_mbist.sv $(RTL)/fbc_sync.sv $(SRAM)
	! $(BUILD)/broken/Vtb_fbc_line_buffer +test=slot_lap > $(BUILD)/broken_lap.log 2>&1
	grep -q "line a buffer later granted" $(BUILD)/broken_lap.log
	sed -e 's/assign frame_early = !record_pending;/assign frame_early = 1'"'"'b0;/' \
	  $(RTL)/fbc_line_buffer.sv > $(BUILD)/broken_rtl/fbc_line_buffer.sv
	! diff -q $(RTL)/fbc_line_buffer.sv $(BUILD)/broken_rtl/fbc_line_buffer.sv
	$(VERILATOR) $(SIM_FLAGS) --Mdir $(BUILD)/broken --top-module tb_fbc_line_buffer \
	  tb_fbc_line_buffer.sv $(BUILD)/broken_rtl/fbc_line_buffer.sv $(RTL)/fbc_sram.sv $(RTL)/fbc_mbist.sv $(RTL)/fbc_sync.sv $(SRAM)
	! $(BUILD)/broken/Vtb_fbc_line_buffer +test=frame_start > $(BUILD)/broken_early.log 2>&1
	grep -q "not due early" $(BUILD)/broken_early.log
	sed -e 's/assign request_line_held = request_slot_full \&\& !line_beyond;/assign request_line_held = request_slot_full;/' \
	  $(RTL)/fbc_line_buffer.sv > $(BUILD)/broken_rtl/fbc_line_buffer.sv
	! diff -q $(RTL)/fbc_line_buffer.sv $(BUILD)/broken_rtl/fbc_line_buffer.sv
	$(VERILATOR) $(SIM_FLAGS) --Mdir $(BUILD)/broken --top-module tb_fbc_line_buffer \
	  tb_fbc_line_buffer.sv $(BUILD)/broken_rtl/fbc_line_buffer.sv $(RTL)/fbc_sram.sv $(RTL)/fbc_mbist.sv $(RTL)/fbc_sync.sv $(SRAM)
	! $(BUILD)/broken/Vtb_fbc_line_buffer +test=frame_start > $(BUILD)/broken_beyond.log 2>&1
	grep -q "frame of two lines granted" $(BUILD)/broken_beyond.log
	sed -e 's/word_shown \&\& !word_extra \&\& /word_shown \&\& /' \
	  $(RTL)/fbc_line_buffer.sv > $(BUILD)/broken_rtl/fbc_line_buffer.sv
	! diff -q $(RTL)/fbc_line_buffer.sv $(BUILD)/broken_rtl/fbc_line_buffer.sv
	$(VERILATOR) $(SIM_FLAGS) --Mdir $(BUILD)/broken --top-module tb_fbc_line_buffer \
	  tb_fbc_line_buffer.sv $(BUILD)/broken_rtl/fbc_line_buffer.sv $(RTL)/fbc_sram.sv $(RTL)/fbc_mbist.sv $(RTL)/fbc_sync.sv $(SRAM)
	! $(BUILD)/broken/Vtb_fbc_line_buffer +test=frame_start > $(BUILD)/broken_extra.log 2>&1
	grep -q "line beyond v_active written" $(BUILD)/broken_extra.log
	sed -e 's/(15.(host_line_cycles) + 15.(host_line_before) + 15.d2) >> 2/(15'"'"'(host_line_cycles) + 15'"'"'d1) >> 1/' \
	  $(RTL)/fbc_line_buffer.sv > $(BUILD)/broken_rtl/fbc_line_buffer.sv
	! diff -q $(RTL)/fbc_line_buffer.sv $(BUILD)/broken_rtl/fbc_line_buffer.sv
	$(VERILATOR) $(SIM_FLAGS) --Mdir $(BUILD)/broken --top-module tb_fbc_line_buffer \
	  tb_fbc_line_buffer.sv $(BUILD)/broken_rtl/fbc_line_buffer.sv $(RTL)/fbc_sram.sv $(RTL)/fbc_mbist.sv $(RTL)/fbc_sync.sv $(SRAM)
	! $(BUILD)/broken/Vtb_fbc_line_buffer +test=line_length > $(BUILD)/broken_line_length.log 2>&1
	grep -q "with lines of 299 and 301 cycles" $(BUILD)/broken_line_length.log
	sed -e 's/assign frame_done = line_beyond;/assign frame_done = end_known \&\& read_count > frame_lines;/' \
	  $(RTL)/fbc_line_buffer.sv > $(BUILD)/broken_rtl/fbc_line_buffer.sv
	! diff -q $(RTL)/fbc_line_buffer.sv $(BUILD)/broken_rtl/fbc_line_buffer.sv
	$(VERILATOR) $(SIM_FLAGS) --Mdir $(BUILD)/broken --top-module tb_fbc_line_buffer \
	  tb_fbc_line_buffer.sv $(BUILD)/broken_rtl/fbc_line_buffer.sv $(RTL)/fbc_sram.sv $(RTL)/fbc_mbist.sv $(RTL)/fbc_sync.sv $(SRAM)
	! $(BUILD)/broken/Vtb_fbc_line_buffer +test=frame_end > $(BUILD)/broken_frame_end.log 2>&1
	grep -q "frame_done low after every line of the host frame was requested" $(BUILD)/broken_frame_end.log
	sed -e 's/assign word_slot_free = !slot_full\[write_slot\] || early_take;/assign word_slot_free = !slot_full[write_slot];/' \
	  $(RTL)/fbc_line_buffer.sv > $(BUILD)/broken_rtl/fbc_line_buffer.sv
	! diff -q $(RTL)/fbc_line_buffer.sv $(BUILD)/broken_rtl/fbc_line_buffer.sv
	$(VERILATOR) $(SIM_FLAGS) --Mdir $(BUILD)/broken --top-module tb_fbc_line_buffer \
	  tb_fbc_line_buffer.sv $(BUILD)/broken_rtl/fbc_line_buffer.sv $(RTL)/fbc_sram.sv $(RTL)/fbc_mbist.sv $(RTL)/fbc_sync.sv $(SRAM)
	! $(BUILD)/broken/Vtb_fbc_line_buffer +test=sof_take > $(BUILD)/broken_sof_slot.log 2>&1
	grep -q "first line of a frame taken in its first word's cycle not written" $(BUILD)/broken_sof_slot.log
	sed -e 's/(await_record ? !frame_take : early_take)/(await_record ? !frame_take : 1'"'"'b0)/' \
	  $(RTL)/fbc_line_buffer.sv > $(BUILD)/broken_rtl/fbc_line_buffer.sv
	! diff -q $(RTL)/fbc_line_buffer.sv $(BUILD)/broken_rtl/fbc_line_buffer.sv
	$(VERILATOR) $(SIM_FLAGS) --Mdir $(BUILD)/broken --top-module tb_fbc_line_buffer \
	  tb_fbc_line_buffer.sv $(BUILD)/broken_rtl/fbc_line_buffer.sv $(RTL)/fbc_sram.sv $(RTL)/fbc_mbist.sv $(RTL)/fbc_sync.sv $(SRAM)
	! $(BUILD)/broken/Vtb_fbc_line_buffer +test=sof_take > $(BUILD)/broken_sof_load.log 2>&1
	grep -q "record loaded in cycle" $(BUILD)/broken_sof_load.log

panel:
	mkdir -p $(BUILD)
	$(VERILATOR) $(SIM_FLAGS) --Mdir $(BUILD)/panel --top-module tb_fbc_panel_tx \
	  tb_fbc_panel_tx.sv $(PANEL) $(LINE_BUFFER) $(SRAM)
	$(BUILD)/panel/Vtb_fbc_panel_tx | tee $(BUILD)/panel.log
	grep -q "^PASS" $(BUILD)/panel.log

# The panel port of commit e7b41a8^ sets its line length only at a frame's
# take and at its record, so it must fail the line length follow.
panel_follow:
	mkdir -p $(BUILD)/follow_rtl
	git -C $(ROOT) show e7b41a8^:rtl/fbc_panel_tx.sv > $(BUILD)/follow_rtl/fbc_panel_tx.sv
	$(VERILATOR) $(SIM_FLAGS) -DWITHOUT_FRAME_LATE --Mdir $(BUILD)/panel_follow --top-module tb_fbc_panel_tx \
	  tb_fbc_panel_tx.sv $(BUILD)/follow_rtl/fbc_panel_tx.sv $(LINE_BUFFER) $(SRAM)
	! $(BUILD)/panel_follow/Vtb_fbc_panel_tx > $(BUILD)/panel_follow.log 2>&1
	grep -q "follow: line 4 of 200 clocks, expected 198" $(BUILD)/panel_follow.log

# Each of these runs must fail: a decoder too slow for the pixel FIFO, output
# registers loaded in every cycle, DE held one clock too long, a decoder that
# takes the width of the newest record instead of the panel's own copy (these
# two run without assertions, so that the testbench's own line checks report
# them), a frame due that ignores the offset, a frame started early that
# shows DE before its record is loaded or loads its geometry only at the
# start, one started on the newest record's h_total instead of the host's
# measured line length, one that keeps the measured length after its record
# loads, and a frame that sends every line of its record after its host frame
# has ended (these five also without assertions). The last four take a
# record's h_sync in the middle of a line, which starts a second hsync pulse,
# leave vsync high through the line end that closes a short frame, and lose
# a host frame's line count at the take or at the host's next line 0.
panel_broken: panel
	! $(BUILD)/panel/Vtb_fbc_panel_tx +slow_decoder=200 > $(BUILD)/panel_slow.log 2>&1
	grep -q "FIFO empty during DE" $(BUILD)/panel_slow.log
	mkdir -p $(BUILD)/broken_rtl
	sed -e 's/end else if (tick \&\& running) begin/end else if (running) begin/' \
	  $(RTL)/fbc_panel_tx.sv > $(BUILD)/broken_rtl/fbc_panel_tx.sv
	! diff -q $(RTL)/fbc_panel_tx.sv $(BUILD)/broken_rtl/fbc_panel_tx.sv
	$(VERILATOR) $(SIM_FLAGS) --Mdir $(BUILD)/panel_broken --top-module tb_fbc_panel_tx \
	  tb_fbc_panel_tx.sv $(BUILD)/broken_rtl/fbc_panel_tx.sv $(LINE_BUFFER) $(SRAM)
	! $(BUILD)/panel_broken/Vtb_fbc_panel_tx > $(BUILD)/panel_phase.log 2>&1
	grep -q "away from the panel_pclk rising edge" $(BUILD)/panel_phase.log
	sed -e 's/h_count < h_de_end/h_count <= h_de_end/' \
	  $(RTL)/fbc_panel_tx.sv > $(BUILD)/broken_rtl/fbc_panel_tx.sv
	! diff -q $(RTL)/fbc_panel_tx.sv $(BUILD)/broken_rtl/fbc_panel_tx.sv
	$(VERILATOR) $(SIM_FLAGS) --Mdir $(BUILD)/panel_broken --top-module tb_fbc_panel_tx \
	  tb_fbc_panel_tx.sv $(BUILD)/broken_rtl/fbc_panel_tx.sv $(LINE_BUFFER) $(SRAM)
	! $(BUILD)/panel_broken/Vtb_fbc_panel_tx +verilator+noassert > $(BUILD)/panel_de.log 2>&1
	grep -q "DE of" $(BUILD)/panel_de.log
	sed -e 's/assign line_segments = segments;/assign line_segments = frame_width[10:4];/' \
	  $(RTL)/fbc_panel_tx.sv > $(BUILD)/broken_rtl/fbc_panel_tx.sv
	! diff -q $(RTL)/fbc_panel_tx.sv $(BUILD)/broken_rtl/fbc_panel_tx.sv
	$(VERILATOR) $(SIM_FLAGS) --Mdir $(BUILD)/panel_broken --top-module tb_fbc_panel_tx \
	  tb_fbc_panel_tx.sv $(BUILD)/broken_rtl/fbc_panel_tx.sv $(LINE_BUFFER) $(SRAM)
	! $(BUILD)/panel_broken/Vtb_fbc_panel_tx +verilator+noassert > $(BUILD)/panel_width.log 2>&1
	grep -q "^FAIL" $(BUILD)/panel_width.log
	sed -e 's/host_line_index >= cfg_offset/host_line_index >= 5'"'"'d0/' \
	  $(RTL)/fbc_line_buffer.sv > $(BUILD)/broken_rtl/fbc_line_buffer.sv
	! diff -q $(RTL)/fbc_line_buffer.sv $(BUILD)/broken_rtl/fbc_line_buffer.sv
	$(VERILATOR) $(SIM_FLAGS) --Mdir $(BUILD)/panel_broken --top-module tb_fbc_panel_tx \
	  tb_fbc_panel_tx.sv $(PANEL) $(BUILD)/broken_rtl/fbc_line_buffer.sv $(filter-out $(RTL)/fbc_line_buffer.sv,$(LINE_BUFFER)) $(SRAM)
	! $(BUILD)/panel_broken/Vtb_fbc_panel_tx > $(BUILD)/panel_start.log 2>&1
	grep -q "frame taken before it was due" $(BUILD)/panel_start.log
	sed -e 's/if (v_next == v_start \&\& !record_waiting) begin/if (v_next == v_start) begin/' \
	  $(RTL)/fbc_panel_tx.sv > $(BUILD)/broken_rtl/fbc_panel_tx.sv
	! diff -q $(RTL)/fbc_panel_tx.sv $(BUILD)/broken_rtl/fbc_panel_tx.sv
	$(VERILATOR) $(SIM_FLAGS) --Mdir $(BUILD)/panel_broken --top-module tb_fbc_panel_tx \
	  tb_fbc_panel_tx.sv $(BUILD)/broken_rtl/fbc_panel_tx.sv $(LINE_BUFFER) $(SRAM)
	! $(BUILD)/panel_broken/Vtb_fbc_panel_tx +verilator+noassert > $(BUILD)/panel_early.log 2>&1
	grep -q "before its record was loaded" $(BUILD)/panel_early.log
	sed -e 's/if (frame_take || record_load) begin/if (frame_take) begin/' \
	  $(RTL)/fbc_panel_tx.sv > $(BUILD)/broken_rtl/fbc_panel_tx.sv
	! diff -q $(RTL)/fbc_panel_tx.sv $(BUILD)/broken_rtl/fbc_panel_tx.sv
	$(VERILATOR) $(SIM_FLAGS) --Mdir $(BUILD)/panel_broken --top-module tb_fbc_panel_tx \
	  tb_fbc_panel_tx.sv $(BUILD)/broken_rtl/fbc_panel_tx.sv $(LINE_BUFFER) $(SRAM)
	! $(BUILD)/panel_broken/Vtb_fbc_panel_tx +verilator+noassert > $(BUILD)/panel_record.log 2>&1
	grep -q ": 0 active lines" $(BUILD)/panel_record.log
	sed -e 's/h_last <= host_h_total - 12.d1;/h_last <= frame_h_total - 12'"'"'d1;/' \
	  $(RTL)/fbc_panel_tx.sv > $(BUILD)/broken_rtl/fbc_panel_tx.sv
	! diff -q $(RTL)/fbc_panel_tx.sv $(BUILD)/broken_rtl/fbc_panel_tx.sv
	$(VERILATOR) $(SIM_FLAGS) --Mdir $(BUILD)/panel_broken --top-module tb_fbc_panel_tx \
	  tb_fbc_panel_tx.sv $(BUILD)/broken_rtl/fbc_panel_tx.sv $(LINE_BUFFER) $(SRAM)
	! $(BUILD)/panel_broken/Vtb_fbc_panel_tx +verilator+noassert > $(BUILD)/panel_host_length.log 2>&1
	grep -q "frame 8: line of 104 clocks, expected 105" $(BUILD)/panel_host_length.log
	sed -e 's/end else if (frame_take || record_load) begin/end else if (frame_take) begin/' \
	  $(RTL)/fbc_panel_tx.sv > $(BUILD)/broken_rtl/fbc_panel_tx.sv
	! diff -q $(RTL)/fbc_panel_tx.sv $(BUILD)/broken_rtl/fbc_panel_tx.sv
	$(VERILATOR) $(SIM_FLAGS) --Mdir $(BUILD)/panel_broken --top-module tb_fbc_panel_tx \
	  tb_fbc_panel_tx.sv $(BUILD)/broken_rtl/fbc_panel_tx.sv $(LINE_BUFFER) $(SRAM)
	! $(BUILD)/panel_broken/Vtb_fbc_panel_tx +verilator+noassert > $(BUILD)/panel_reload.log 2>&1
	grep -q "frame 8: line of 105 clocks, expected 104" $(BUILD)/panel_reload.log
	sed -e 's/end else if (line_active \&\& frame_done) begin/end else if (1'"'"'b0) begin/' \
	  $(RTL)/fbc_panel_tx.sv > $(BUILD)/broken_rtl/fbc_panel_tx.sv
	! diff -q $(RTL)/fbc_panel_tx.sv $(BUILD)/broken_rtl/fbc_panel_tx.sv
	$(VERILATOR) $(SIM_FLAGS) --Mdir $(BUILD)/panel_broken --top-module tb_fbc_panel_tx \
	  tb_fbc_panel_tx.sv $(BUILD)/broken_rtl/fbc_panel_tx.sv $(LINE_BUFFER) $(SRAM)
	! $(BUILD)/panel_broken/Vtb_fbc_panel_tx +verilator+noassert > $(BUILD)/panel_frame_done.log 2>&1
	grep -q "frame 6: 6 active lines" $(BUILD)/panel_frame_done.log
	sed -e 's/panel_hsync <= h_count < h_sync_line;/panel_hsync <= h_count < h_sync;/' \
	  $(RTL)/fbc_panel_tx.sv > $(BUILD)/broken_rtl/fbc_panel_tx.sv
	! diff -q $(RTL)/fbc_panel_tx.sv $(BUILD)/broken_rtl/fbc_panel_tx.sv
	$(VERILATOR) $(SIM_FLAGS) --Mdir $(BUILD)/panel_broken --top-module tb_fbc_panel_tx \
	  tb_fbc_panel_tx.sv $(BUILD)/broken_rtl/fbc_panel_tx.sv $(LINE_BUFFER) $(SRAM)
	! $(BUILD)/panel_broken/Vtb_fbc_panel_tx > $(BUILD)/panel_hsync.log 2>&1
	grep -q "frame 7: hsync of 2 clocks, expected 16" $(BUILD)/panel_hsync.log
	sed -e '/end else if (line_active \&\& frame_done) begin/,/end else begin/{/line_vsync <= 1.b0;/d}' \
	  $(RTL)/fbc_panel_tx.sv > $(BUILD)/broken_rtl/fbc_panel_tx.sv
	! diff -q $(RTL)/fbc_panel_tx.sv $(BUILD)/broken_rtl/fbc_panel_tx.sv
	$(VERILATOR) $(SIM_FLAGS) --Mdir $(BUILD)/panel_broken --top-module tb_fbc_panel_tx \
	  tb_fbc_panel_tx.sv $(BUILD)/broken_rtl/fbc_panel_tx.sv $(LINE_BUFFER) $(SRAM)
	! $(BUILD)/panel_broken/Vtb_fbc_panel_tx > $(BUILD)/panel_close_vsync.log 2>&1
	grep -q "frame 7: vsync of 13 lines" $(BUILD)/panel_close_vsync.log
	sed -e 's/end_known <= !frame_early \&\& (record_ended || host_frame_end);/end_known <= 1'"'"'b0;/' \
	  $(RTL)/fbc_line_buffer.sv > $(BUILD)/broken_rtl/fbc_line_buffer.sv
	! diff -q $(RTL)/fbc_line_buffer.sv $(BUILD)/broken_rtl/fbc_line_buffer.sv
	$(VERILATOR) $(SIM_FLAGS) --Mdir $(BUILD)/panel_broken --top-module tb_fbc_panel_tx \
	  tb_fbc_panel_tx.sv $(PANEL) $(BUILD)/broken_rtl/fbc_line_buffer.sv $(filter-out $(RTL)/fbc_line_buffer.sv,$(LINE_BUFFER)) $(SRAM)
	! $(BUILD)/panel_broken/Vtb_fbc_panel_tx > $(BUILD)/panel_count_take.log 2>&1
	grep -q "frame 6: 6 active lines" $(BUILD)/panel_count_take.log
	sed -e 's/if (host_frame_end \&\& !end_known) begin/if (1'"'"'b0) begin/' \
	  $(RTL)/fbc_line_buffer.sv > $(BUILD)/broken_rtl/fbc_line_buffer.sv
	! diff -q $(RTL)/fbc_line_buffer.sv $(BUILD)/broken_rtl/fbc_line_buffer.sv
	$(VERILATOR) $(SIM_FLAGS) --Mdir $(BUILD)/panel_broken --top-module tb_fbc_panel_tx \
	  tb_fbc_panel_tx.sv $(PANEL) $(BUILD)/broken_rtl/fbc_line_buffer.sv $(filter-out $(RTL)/fbc_line_buffer.sv,$(LINE_BUFFER)) $(SRAM)
	! $(BUILD)/panel_broken/Vtb_fbc_panel_tx > $(BUILD)/panel_count_line0.log 2>&1
	grep -q "frame 7: 3 active lines" $(BUILD)/panel_count_line0.log

# The second run starts every frame early, with v_start beyond the reset
# offset. The last two runs must fail: a panel line one clock short of the
# host's, and a frame due one host line late.
core:
	mkdir -p $(BUILD)
	$(VERILATOR) $(SIM_FLAGS) --Mdir $(BUILD)/core --top-module tb_fbc_core \
	  tb_fbc_core.sv -y $(RTL) $(STANDINS) $(CELLS) $(SRAM)
	$(BUILD)/core/Vtb_fbc_core | tee $(BUILD)/core.log
	grep -q "^PASS" $(BUILD)/core.log
	$(BUILD)/core/Vtb_fbc_core +v_start=14 | tee $(BUILD)/core_early.log
	grep -q "^PASS" $(BUILD)/core_early.log
	mkdir -p $(BUILD)/broken_rtl
	sed -e 's/h_last <= frame_h_total - 12.d1;/h_last <= frame_h_total - 12'"'"'d2;/' \
	  $(RTL)/fbc_panel_tx.sv > $(BUILD)/broken_rtl/fbc_panel_tx.sv
	! diff -q $(RTL)/fbc_panel_tx.sv $(BUILD)/broken_rtl/fbc_panel_tx.sv
	$(VERILATOR) $(SIM_FLAGS) --Mdir $(BUILD)/core_broken --top-module tb_fbc_core \
	  tb_fbc_core.sv $(BUILD)/broken_rtl/fbc_panel_tx.sv -y $(RTL) $(STANDINS) $(CELLS) $(SRAM)
	! $(BUILD)/core_broken/Vtb_fbc_core > $(BUILD)/core_broken.log 2>&1
	grep -q "panel line of 1399 clocks" $(BUILD)/core_broken.log
	sed -e 's/host_line_index >= cfg_offset/host_line_index >= cfg_offset + 5'"'"'d1/' \
	  $(RTL)/fbc_line_buffer.sv > $(BUILD)/broken_rtl/fbc_line_buffer.sv
	! diff -q $(RTL)/fbc_line_buffer.sv $(BUILD)/broken_rtl/fbc_line_buffer.sv
	$(VERILATOR) $(SIM_FLAGS) --Mdir $(BUILD)/core_broken --top-module tb_fbc_core \
	  tb_fbc_core.sv $(BUILD)/broken_rtl/fbc_line_buffer.sv -y $(RTL) $(STANDINS) $(CELLS) $(SRAM)
	! $(BUILD)/core_broken/Vtb_fbc_core > $(BUILD)/core_lag.log 2>&1
	grep -q "host lines after the host sent it" $(BUILD)/core_lag.log

# The same testbenches in a four-state simulator, without the assertions. The
# last run must fail: a sticky bit without its reset stays unknown.
icarus:
	mkdir -p $(BUILD)/icarus
	iverilog -g2012 -gno-assertions -DFUNCTIONAL -o $(BUILD)/icarus/line_buffer.vvp -s tb_fbc_line_buffer \
	  tb_fbc_line_buffer.sv $(LINE_BUFFER) $(SRAM)
	vvp -n $(BUILD)/icarus/line_buffer.vvp +test=all | tee $(BUILD)/icarus_line_buffer.log
	grep -q "^PASS" $(BUILD)/icarus_line_buffer.log
	vvp -n $(BUILD)/icarus/line_buffer.vvp +test=frame_start | tee $(BUILD)/icarus_frame_start.log
	grep -q "^PASS" $(BUILD)/icarus_frame_start.log
	iverilog -g2012 -gno-assertions -DFUNCTIONAL -o $(BUILD)/icarus/panel.vvp -s tb_fbc_panel_tx \
	  tb_fbc_panel_tx.sv $(PANEL) $(LINE_BUFFER) $(SRAM)
	vvp -n $(BUILD)/icarus/panel.vvp | tee $(BUILD)/icarus_panel.log
	grep -q "^PASS" $(BUILD)/icarus_panel.log
	mkdir -p $(BUILD)/broken_rtl
	sed -e '/if (!rst_n) begin/,/end else begin/{/overflow <= 1.b0;/d}' \
	  $(RTL)/fbc_line_buffer.sv > $(BUILD)/broken_rtl/fbc_line_buffer.sv
	! diff -q $(RTL)/fbc_line_buffer.sv $(BUILD)/broken_rtl/fbc_line_buffer.sv
	iverilog -g2012 -gno-assertions -DFUNCTIONAL -o $(BUILD)/icarus/broken.vvp -s tb_fbc_line_buffer \
	  tb_fbc_line_buffer.sv $(BUILD)/broken_rtl/fbc_line_buffer.sv $(filter-out $(RTL)/fbc_line_buffer.sv,$(LINE_BUFFER)) $(SRAM)
	! vvp -n $(BUILD)/icarus/broken.vvp +test=all > $(BUILD)/icarus_broken.log 2>&1
	grep -q "unknown control output" $(BUILD)/icarus_broken.log

clean:
	rm -rf $(BUILD)/line_buffer $(BUILD)/sof_count $(BUILD)/sof_count_rtl $(BUILD)/first_lines $(BUILD)/first_lines_rtl $(BUILD)/last_line $(BUILD)/last_line_rtl $(BUILD)/late_rule $(BUILD)/late_rule_rtl $(BUILD)/broken $(BUILD)/broken_rtl $(BUILD)/panel $(BUILD)/follow_rtl $(BUILD)/panel_follow $(BUILD)/panel_broken $(BUILD)/core $(BUILD)/core_broken $(BUILD)/icarus $(BUILD)/*.log
