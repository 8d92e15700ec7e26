source constraints/mission_clocks.sdc

# MODE
# Memory BIST runs at the functional clocks with the test pin low.
set_case_analysis 0 [get_ports test_mode]

source constraints/mission_io.sdc
