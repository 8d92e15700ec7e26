# CLOCKS
# The tester drives core_clk and host_pclk in phase from one source, so the two are timed together
# and the chains pass between them through lockup latches.
create_clock -name core_clk -period $test_period [get_ports core_clk]
create_clock -name host_pclk -period $test_period [get_ports host_pclk]
create_clock -name jtag_tck -period 50.0 [get_ports jtag_tck]

# UNCERTAINTY
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Test mode selects the scan-out muxes and bypasses the reset synchronizers. host_de is scan_en, which
# each mode sets or leaves free.
set_case_analysis 1 [get_ports test_mode]

# BOARD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]
set_load 5.0 [get_ports jtag_tdo]  ;# a short trace to the test header

# SRAM
# The SRAM views state the A_DOUT capacitance limit as 6.4e-14 pF, evidently meant in farads, so the
# read data pins are held to 64 fF here.
set_max_capacitance 0.064 [get_pins */A_DOUT*]

# TESTER
# Scan-in (host_data[15:0]), scan-out (panel_data[15:0]) and every other pad are applied and strobed
# within a quarter of the test clock period after the clock edge at the core_clk pin. rst_n is an
# ordinary synchronous input here.
set tester_budget [expr {0.25 * $test_period}]
set tester_inputs [get_ports {rst_n host_de host_hsync host_vsync host_data[*]}]
set tester_outputs [get_ports {panel_pclk panel_de panel_hsync panel_vsync panel_data[*]}]
set tester_clock [list -clock core_clk]
set_input_delay {*}$tester_clock -max $tester_budget $tester_inputs
set_input_delay {*}$tester_clock -min 0.0 $tester_inputs
set_output_delay {*}$tester_clock -max $tester_budget $tester_outputs
set_output_delay {*}$tester_clock -min 0.0 $tester_outputs

source constraints/jtag.sdc

# CLOCK CROSSINGS
# TCK stays asynchronous to both tester clocks, as in func and bist. The tester also holds jtag_trst_n
# low through scan, so the TAP and the boundary-scan cells, which observe the scan outputs on
# panel_data, stay in reset and take nothing from either clock. The crossings are bounded by the test
# period, the shorter of the two, and take no hold check. No path leads from TCK into host_pclk.
set_max_delay $test_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks jtag_tck]
set_max_delay $test_period -ignore_clock_latency -from [get_clocks jtag_tck] -to [get_clocks core_clk]
set_max_delay $test_period -ignore_clock_latency -from [get_clocks host_pclk] -to [get_clocks jtag_tck]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks jtag_tck]
set_false_path -hold -from [get_clocks jtag_tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks host_pclk] -to [get_clocks jtag_tck]
