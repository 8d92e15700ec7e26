include = "signoff/fbc_chip.limits.toml"
design = "design.json"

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

[files]
synth = "build/fbc_chip/synth/1_2_yosys.v"
odb = "build/fbc_chip/final/final.odb"
gds = "build/fbc_chip/final/final.gds"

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

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "sg13g2_dllrq_1 lockup latches where a scan chain passes between host_pclk and core_clk"
