# CLOCKS
create_clock -name core_clk -period 8.6806 -waveform {0 4.3403} [get_ports core_clk]
create_clock -name host_pclk -period 17.3611 [get_ports host_pclk]
create_clock -name jtag_tck -period 50.0 [get_ports jtag_tck]

# The toggle register's clock leaves through the boundary-scan mux and the pad, so the divided clock is
# defined at the output port, where the panel sees it, and its data are timed from that pin.
create_generated_clock -name panel_pclk -source [get_ports core_clk] -divide_by 2 [get_ports panel_pclk]

# UNCERTAINTY
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The core clock's duty cycle may be 45 to 55%, so half-cycle paths (the falling-edge launch into the
# macros and their return) carry 0.434 ns more setup uncertainty on top of the 0.26 ns.
set_clock_uncertainty -rise_from [get_clocks core_clk] -fall_to [get_clocks core_clk] -setup 0.694
set_clock_uncertainty -fall_from [get_clocks core_clk] -rise_to [get_clocks core_clk] -setup 0.694
set_clock_uncertainty -rise_from [get_clocks core_clk] -fall_to [get_clocks core_clk] -hold 0.05
set_clock_uncertainty -fall_from [get_clocks core_clk] -rise_to [get_clocks core_clk] -hold 0.05

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
