set test_period 20.0
source constraints/test_common.sdc

# SCAN ENABLE
# host_de (scan_en) is left free, since the tester switches it in cycles at the capture period. Its
# paths through the scan-enable gate to every SE pin are then timed at that period from the tester's
# input delay, with half of it to the falling-edge chain heads.
