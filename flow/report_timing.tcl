source flow/setup.tcl
load_stage $build_dir/place/3_place.odb constraints/func.sdc
estimate_parasitics -placement
set report_file $build_dir/place/timing_func_slow.rpt

# FUNCTIONAL TIMING
# Functional mode at the slow corner, with placement parasitics and ideal clocks.
require_constrained func.sdc
utl::redirectFileBegin $report_file
puts "func mode, slow corner (1.08 V, 125 C), placement parasitics, ideal clocks"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd
puts [format "FBC func slow WNS %.3f ns, TNS %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

# PICTURE
save_image -resolution 2.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build_dir/place/placed.png
