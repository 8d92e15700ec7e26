source constraints/mission_clocks.sdc
source constraints/mission_io.sdc

# TEST INPUTS
# The tester may change the host pins at the clock edge at the pin, so the flow repairs hold on them
# from a zero minimum delay, below the host's own 1.0 ns.
set_input_delay -clock host_pclk -min 0.0 [get_ports {host_de host_hsync host_vsync host_data[*]}]

# HOST CROSSINGS
# In the test modes the tester drives both clocks in phase and times these crossings together, so the
# flow keeps their hold checks and repairs them.
unset_path_exceptions -hold -from [get_clocks host_pclk] -to [get_clocks core_clk]
unset_path_exceptions -hold -from [get_clocks core_clk] -to [get_clocks host_pclk]

# TEST PINS
# The flow leaves test_mode and scan_en free, so that placement and repair also see the shift paths
# and fix their hold. test_mode is static in every mode and only needs a bound, from a zero input
# delay that gives the pin a start.
set_input_delay 0.0 -clock core_clk [get_ports test_mode]
set_max_delay 17.3611 -ignore_clock_latency -from [get_ports test_mode]
set_false_path -hold -from [get_ports test_mode]

# scan_en switches at the 50 MHz capture clock, so its tree is held to that period and not to the
# functional host budget of host_de. The falling-edge chain heads take it half a period after the
# tester's edge, and the tester spends 5 ns of that, so from the 7.0 ns input delay of host_de their
# bound is 12 ns. The heads have no scan pins before scan replacement.
set scan_enable [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_and2_*" u_core.u_scan_port.*] -filter "direction == output"]
set_max_delay 20.0 -through $scan_enable
set falling_heads [get_pins -quiet -of_objects [all_registers -fall_clock [get_clocks core_clk] -cells] -filter "lib_pin_name == SCE"]
if {[llength $falling_heads] > 0} {
  set_max_delay 12.0 -through $scan_enable -to $falling_heads
}

# Scan-out runs at the shift clock against a quarter-period budget, so its paths through the
# test-mode muxes take no functional setup check.
set scan_out_muxes [get_cells -filter "ref_name =~ sg13g2_mux2_*" u_core.u_scan_port.*]
set_false_path -setup -through [get_pins -of_objects $scan_out_muxes -filter "lib_pin_name == A1"]

# RESET BYPASS
# With test_mode free, the flow also times rst_n through each synchronizer's test-mode bypass straight
# to every reset pin, a path that only the test modes use. There the tester's input delay of a quarter
# of the 20 ns capture period leaves 15 ns, so those paths take that bound, and the functional bound of
# the mission constraints stays on the synchronizers' own reset pins. At the functional bound the
# bypass paths read -0.72 ns at global route in a trial (run c2) and drew the repairs' effort.
set_max_delay 15.0 -ignore_clock_latency -from [get_ports rst_n] \
  -to [get_pins -filter "full_name !~ u_core.u_*_reset.*" u_core.*/RESET_B]
