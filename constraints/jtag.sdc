# JTAG
# TDI and TMS are sampled on the rising edge of TCK. TDO leaves on the falling edge and the tester
# strobes it on the next falling edge, one period later.
set jtag_budget [expr {0.45 * 50.0}]
set jtag_inputs [get_ports {jtag_tms jtag_tdi jtag_trst_n}]
set_input_delay -clock jtag_tck -max $jtag_budget $jtag_inputs
set_input_delay -clock jtag_tck -min 0.0 $jtag_inputs
set_output_delay -clock jtag_tck -clock_fall -max $jtag_budget [get_ports jtag_tdo]
set_output_delay -clock jtag_tck -clock_fall -min 0.0 [get_ports jtag_tdo]

# TRST is asynchronous to TCK, and the update and TDO stages release on the falling edge, so the pin
# is bounded over one TCK period instead of a half-period recovery check.
set_max_delay 50.0 -ignore_clock_latency -from [get_ports jtag_trst_n]
set_false_path -hold -from [get_ports jtag_trst_n]
