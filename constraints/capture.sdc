set test_period 20.0
set scan_enable 0
source constraints/test_common.sdc
