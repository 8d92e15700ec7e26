include = "signoff/fbc_chip.limits.toml"
design = "design.json"

# In shift and capture the tester drives core_clk and host_pclk in phase from one source, and only
# there do the constraints time the two together. In func and bist their crossings stay bounded.
related_clocks = [["core_clk", "host_pclk"]]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/fbc_sram_model.sv"]

# Pad cells take their models from the sg13g2_io Liberty of each corner.
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Above 10,000 cells a release leaves the kit's extra DRC rules out, and so does every run here.
[decks]
extra_rules = false

[files]
synth = "build/fbc_chip/synth/1_2_yosys.v"
odb = "build/fbc_chip/final/final.odb"
gds = "build/fbc_chip/final/final.gds"

# HAND-OFF FILES
# make signoff writes them again from the final database and the BSDL generator's table.
[[rebuilt]]
committed = "doc/handoff/scan_chains.txt"
built = "build/fbc_chip/deliverables/scan_chains.txt"

[[rebuilt]]
committed = "doc/handoff/test_pin_map.txt"
built = "build/fbc_chip/deliverables/test_pin_map.txt"

[[rebuilt]]
committed = "doc/handoff/fbc_chip.bsd"
built = "build/fbc_chip/deliverables/fbc_chip.bsd"

[[rebuilt]]
committed = "doc/handoff/spare_cells.txt"
built = "build/fbc_chip/deliverables/spare_cells.txt"

# One SDC per mode; flow.sdc is the flow's own and is not signed off.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[timing.macro_pin]]
name = ["u_pad_panel_*/pad", "u_pad_jtag_tdo/pad"]
reason = "The 10 pF board load lies above the output pads' Liberty capacitance limit (2.63 pF at the slow corner), inside their tables' range."

[[inserted]]
hold = { test_mode = 0 }
stage = "layout"
reason = "Scan replacement, chain stitching and lockup latches are added after synthesis; with test_mode low the chains are inert."

# The host, panel and JTAG pads are driven from the board through the pad cells; a 4x buffer stands for the board driver.
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"

# COVERAGE
[[coverage.exclude]]
module = "fbc_panel_tx"
text = ["if (v_next >= v_sync) begin"]
reason = "Only the else side of this test in the branch that closes a panel frame at its own count is unreachable. The branch runs at the end of an active line, so v_next is at least v_start + 1, and every record has v_sync at most v_start + 1, because a frame's first pixel follows the fall of host_vsync (interface, Host timing) and both counts come from the same line counter. A mutant that drops vsync there unconditionally passes every bench run. Both bounds were proved by k-induction (SymbiYosys) on copies of fbc_host_capture, fbc_host_timing and fbc_panel_tx with probe ports; those proof files are not kept in the repository. The same test in the branch of every other line end is covered."

# CROSSINGS

# Test-mode entries
[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["rst_n"]
reason = "In test mode the reset synchronizers are bypassed and rst_n reaches every flip-flop reset directly. The tester drives core_clk and host_pclk in phase from one source and applies rst_n like any other input against that clock, so the host-domain resets are not asynchronous here. TCK is still during scan, so the boundary-scan cell that observes rst_n takes no value."

[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["host_data", "host_hsync", "host_vsync"]
reason = "The tester applies the host pins against core_clk, which it drives in phase with host_pclk from one source, so the capture registers and, through host_data[15:0] as scan_in, the chain heads take them like any other input of the mode."

[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["u_core.u_host_rx.*", "u_core.u_encoder.*", "u_core.u_decoder.*", "u_core.u_line_buffer.*", "u_core.u_panel_tx.*", "u_core.u_mbist.*"]
to = ["u_core.u_tap.u_boundary_scan.cells"]
reason = "In test mode panel_data[15:0] carry scan_out through plain muxes, so each chain's last flip-flop reaches the boundary-scan cell that observes the pad. The tester holds jtag_trst_n low through scan, so that cell stays in reset and takes nothing across clocks."

[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["u_core.u_tap.mbist_start_toggle"]
reason = "The tester holds jtag_trst_n low through scan, so the MBIST start toggle keeps its reset value. With scan_en free in capture, the first stage of its synchronizer also feeds the next cell of its scan chain."

# Host FIFO and status synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_host_rx.u_fifo.write_gray", "u_core.u_host_rx.u_fifo.write_binary[4]", "u_core.u_host_rx.u_fifo.read_gray", "u_core.u_host_rx.u_fifo.read_binary[4]"]
reason = "Gray pointers of the host FIFO, two flip-flops per bit. The top bit of a Gray pointer equals the binary one, so synthesis keeps a single register for both."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_host_rx.u_fifo.write_overflow"]
reason = "Sticky FIFO overflow of the host side, a level that stays high until rst_n"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_host_rx.u_fifo.overflow", "u_core.u_host_rx.u_former.line_length_error", "u_core.u_host_rx.u_parser.packet_error", "u_core.u_host_rx.u_parser.range_error", "u_core.u_line_buffer.overflow", "u_core.u_line_buffer.underflow"]
to = ["u_core.u_tap.u_status_sync.first_stage"]
reason = "Sticky status bits 5:0 of STATUS, levels cleared only by rst_n, taken into jtag_tck through two flip-flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_host_rx.u_timing.frame_toggle", "u_core.u_host_rx.u_timing.line_toggle"]
reason = "Host line starts, one toggle for line 0 of a frame and one for the later lines. Each toggles at most once per host line of at least 72 host_pclk cycles, and the core synchronizes and edge-detects them, so no toggle is missed and the two cannot reorder."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_tap.mbist_start_toggle"]
reason = "MBIST start, a high level of one TCK period (50 ns) that the core synchronizes and edge-detects. At 8.68 ns it spans five core cycles, and the core ignores it in test mode."

# Host FIFO data
[[crossing]]
scheme = "qualified"
from = ["u_core.u_host_rx.u_fifo.storage"]
to = ["u_core.u_host_rx.u_fifo.read_data"]
reason = "FIFO entries are read only once the synchronized write pointer covers them, so each entry is stable when it is loaded."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_host_rx.u_timing.h_total", "u_core.u_host_rx.u_timing.h_sync", "u_core.u_host_rx.u_timing.h_start", "u_core.u_host_rx.u_timing.v_sync", "u_core.u_host_rx.u_timing.v_start", "u_core.u_host_rx.u_timing.v_active", "u_core.u_host_rx.u_timing.valid"]
to = ["u_core.u_host_rx.u_former.tim_*"]
reason = "The measured timing is held from the host cycle that writes the frame's sof word, and the line former loads it only when it takes that word from the FIFO. The held set changes only with the next frame's sof word, which cannot be written while this one is still queued when a frame has 17 or more words."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_host_rx.u_timing.frame_lines"]
to = ["u_core.u_host_rx.host_lines"]
reason = "The host side sets a frame's line count at the host_vsync rise, no later than the host_hsync rise that flips frame_toggle, and holds it for a whole frame. The core loads it only in the cycle after the synchronized toggle changes, at least two core cycles after the count was launched."

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_core_reset.first_stage", "u_core.u_core_reset.second_stage", "u_core.u_host_reset.first_stage", "u_core.u_host_reset.second_stage"]
reason = "Asserted at once and released through fbc_reset_sync in each domain"

[[crossing]]
scheme = "reset"
from = ["u_core.u_core_reset.second_stage"]
reason = "The host reset is released only after the core reset, through the host domain's own fbc_reset_sync."

[[crossing]]
scheme = "other"
from = ["jtag_trst_n"]
reason = "TRST is asynchronous in both directions, as IEEE 1149.1 defines it, and resets the whole TAP directly. IEEE 1149.1 has TMS held high while TRST is released, so the controller stays in Test-Logic-Reset and no other TAP register loads on the first TCK edge."

# Boundary scan
[[crossing]]
scheme = "other"
from = ["host_data", "host_de", "host_hsync", "host_vsync", "rst_n", "u_core.u_panel_tx.panel_*"]
to = ["u_core.u_tap.u_boundary_scan.cells"]
reason = "Boundary-scan cells sample the host pins and the core's panel outputs at Capture-DR. Under SAMPLE these move freely against TCK, and the snapshot is used only by the tester."

[[crossing]]
scheme = "other"
from = ["u_core.u_tap.extest"]
to = ["panel_*"]
reason = "The EXTEST pad select is a register loaded at Update-IR on the falling edge of TCK. It switches the panel pads between the core and the update stage only when EXTEST is entered or left, while the board is under test."

[[crossing]]
scheme = "other"
from = ["u_core.u_tap.u_boundary_scan.update_stage"]
to = ["panel_*"]
reason = "EXTEST data drives the panel pads from the update stage, which changes on the falling edge of TCK. The panel timing does not apply while the board is under test."

# TAP readout
[[crossing]]
scheme = "other"
from = ["u_core.u_host_rx.u_parser.cfg_*", "u_core.u_encoder.line_cycles", "u_core.u_decoder.line_cycles"]
to = ["u_core.u_tap.data_shift"]
reason = "STATUS bits 63:8 are captured without synchronization. They change only at a frame start (configuration) or a line end (line_cycles), so a read that meets such a change can be torn and is repeated."

[[crossing]]
scheme = "other"
from = ["u_core.u_mbist.busy", "u_core.u_mbist.any_run_done", "u_core.u_mbist.any_macro_failed", "u_core.u_mbist.macros_done", "u_core.u_mbist.macro_failed", "u_core.u_mbist.macro_fail_address"]
to = ["u_core.u_tap.data_shift"]
reason = "MBIST_STATUS is captured without synchronization for the tester. Its fields change only at the start and the end of a run, so a read that meets busy falling can be torn and is repeated once busy reads 0."

# Host data pins
[[crossing]]
scheme = "other"
from = ["host_data"]
to = ["u_core.u_host_rx.u_capture.data_capture"]
reason = "host_data is sampled on host_pclk against its 7.0 ns and 1.0 ns input delays. It counts as asynchronous only because of the max-delay bound from these pins to the chain heads' scan inputs."

# RELEASE FAULTS
# Each own check of make signoff, planted in a copy of the project and its build.
[[fault]]
name = "shift_skipped_cell"
build = "python3 tests/faults/damage_netlist.py shift_skipped_cell build/fbc_chip/final/final.v"
command = "make scan-shift"
says = "SHIFT FAIL"
needs = ["build/fbc_chip/final/final.v", "build/fbc_chip/final/final.odb"]
release = true

[[fault]]
name = "mbist_stuck_data_bit"
build = "python3 tests/faults/damage_netlist.py mbist_stuck_data_bit build/fbc_chip/final/final.v"
command = "make mbist-sim"
says = "MBIST FAIL macro 2 failed is 1, expected 0"
needs = ["build/fbc_chip/final/final.v"]
release = true

[[fault]]
name = "reset_x_open_bist_enable"
build = "python3 tests/faults/damage_netlist.py reset_x_open_bist_enable build/fbc_chip/final/final.v"
command = "make reset-x-netlist"
says = "macro 5 A_BIST_EN is z"
needs = ["build/fbc_chip/final/final.v"]
release = true

[[fault]]
name = "reset_x_tdo_enable"
patch = "tests/faults/reset_x_tdo_enable.patch"
command = "make reset-x"
says = "jtag_tdo is x outside a shift"
release = true

[[fault]]
name = "views_spef_net_missing"
build = "python3 tests/faults/drop_spef_net.py build/fbc_chip/views/fbc_chip_slow_1p08V_125C.spef"
command = "make check-views"
says = "VIEWS FAIL fbc_chip_slow_1p08V_125C.spef annotates"
needs = ["build/fbc_chip/final/final.odb", "build/fbc_chip/final/final.v", "build/fbc_chip/views/fbc_chip.gds",
  "build/fbc_chip/views/fbc_chip.v", "build/fbc_chip/views/fbc_chip_pg.v", "build/fbc_chip/views/fbc_chip_slow_1p08V_125C.spef",
  "build/fbc_chip/views/fbc_chip_typ_1p20V_25C.spef", "build/fbc_chip/views/fbc_chip_fast_1p32V_m40C.spef"]
release = true

[[fault]]
name = "bsdl_duplicated_cell"
patch = "tests/faults/bsdl_duplicated_cell.patch"
command = "make bsdl"
says = "port host_hsync has a second OBSERVE_ONLY cell"
release = true

[[fault]]
name = "bsdl_panel_cells_swapped"
patch = "tests/faults/bsdl_panel_cells_swapped.patch"
command = "make bsdl-sim-netlist"
says = "BSR FAIL 6 mismatches"
needs = ["build/fbc_chip/final/final.v"]
release = true

[[fault]]
name = "scan_chains_unbalanced"
build = "openroad -no_init -threads 4 -exit tests/faults/scan_chains_unbalanced.tcl"
command = "make scan-deliverables"
says = "differ by more than 2%"
needs = ["build/fbc_chip/final/final.odb"]
release = true

[[fault]]
name = "tm2_straps_too_close"
build = "openroad -no_init -threads 4 -exit tests/faults/tm2_straps_too_close.tcl"
command = "make tm2-spacing"
says = "um apart over"
needs = ["build/fbc_chip/final/final.odb"]
release = true

[[fault]]
name = "spare_taken"
build = "openroad -no_init -threads 4 -exit tests/faults/spare_taken.tcl"
command = "make spare-check"
says = "SPARE FAIL spare_03_mux2_0/S is not on a tie net"
needs = ["build/fbc_chip/final/final.odb", "build/fbc_chip/place/spare_cells.txt"]
release = true

[[fault]]
name = "utilization_over_range"
build = "openroad -no_init -threads 4 -exit tests/faults/utilization_over_range.tcl"
command = "make core-utilization"
says = "is more than 2 points from 56%"
needs = ["build/fbc_chip/final/final.odb"]
release = true

[[fault]]
name = "ir_bist_no_tm2_vdd"
build = "openroad -no_init -threads 4 -exit tests/faults/ir_bist_no_tm2_vdd.tcl"
command = "make ir-bist"
says = "FBC-ERROR VDD drop"
needs = ["build/fbc_chip/final/final.odb"]
release = true
