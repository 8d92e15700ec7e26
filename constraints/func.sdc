source constraints/mission_clocks.sdc

# MODE
# Functional operation holds the test pin low, which also holds scan_en low.
set_case_analysis 0 [get_ports test_mode]

source constraints/mission_io.sdc
