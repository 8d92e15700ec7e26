name,figure,value
fbc_chip,bench_line_cycles,2560
fbc_chip,cell_area_um2,782498
fbc_chip,core_area_um2,3.16206e+06
fbc_chip,die_area_um2,6.25e+06
fbc_chip,excepted_endpoints,4646
fbc_chip,exceptions,29
fbc_chip,hold_slack_ns,0.052763
fbc_chip,max_delays_ns,136.042
fbc_chip,multicycles,3
fbc_chip,period_ns,8.6806
fbc_chip,power_mw,86.3658
fbc_chip,setup_slack_ns,0.058912
fbc_chip,synth_cells,38096
fbc_chip,timed_endpoints,66989
fbc_chip,wire_length_um,3.78036e+06
