source flow/setup.tcl
set corner $::env(FBC_CORNER)
# The routing stage's database, or with FBC_REPORT_DB an ECO round's (eco_1, eco_2 and so on).
set name [expr {[info exists ::env(FBC_REPORT_DB)] ? $::env(FBC_REPORT_DB) : "6_route"}]

# One corner per session, as sign-off reads it, with the flow's own constraints, so that the ECO also
# sees the test-mode holds on the host crossings.
set ::clock_tree_built 1
load_stage $build_dir/route/$name.odb constraints/flow.sdc $corner

# EXTRACTION
# Extraction drops the router's patches from the database in memory, so this stage writes no database.
# The timer sees the parasitics only once the SPEF is read back.
# The nominal extraction is scaled to the corner's RC, as sign-off scales it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route/${name}_nominal_$corner.spef
scale_spef $build_dir/route/${name}_nominal_$corner.spef $build_dir/route/${name}_$corner.spef $corner
file delete $build_dir/route/${name}_nominal_$corner.spef
read_spef $build_dir/route/${name}_$corner.spef

set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "FBC %s %s WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $name $corner $setup_slack \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]] $hold_slack]
set slack_file [open $build_dir/route/slack_${name}_$corner.txt w]
puts $slack_file "$setup_slack $hold_slack"
close $slack_file

# PATHS
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 3
report_checks -path_delay min -fields {fanout cap slew} -digits 3
