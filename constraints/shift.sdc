set test_period 40.0
source constraints/test_common.sdc

# SCAN ENABLE
# Shift holds host_de (scan_en) high.
set_case_analysis 1 [get_ports host_de]
