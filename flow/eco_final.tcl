source flow/setup.tcl
set ::clock_tree_built 1
load_stage $build_dir/route/7_post.odb constraints/flow.sdc {slow fast}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/macro_diodes.tcl

# The ECO rounds end on a database whose own extraction they accepted (flow/eco_rounds.sh), and the
# post-ECO stage adds only clock pad buffers, spare groups and their nets to it (flow/post_eco.tcl), so
# this stage changes no cell and no wire.
require {[check_antennas] == 0} "antenna violations on the post-ECO database"

# FILL
remove_fillers
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set failed [catch {check_placement -verbose} message]
require {!$failed} "check_placement: $message"
global_connect

# COUNTS
# The router's violations are those of its last run, in the post-ECO stage, the round that wrote the
# database or the routing stage.
check_antennas -report_file $build_dir/route/eco_antenna.rpt
set handle [open $build_dir/route/7_post_drc.rpt]
set router_violations [llength [regexp -all -line -inline {^violation type} [read $handle]]]
close $handle
puts "FBC eco_final router violations $router_violations"
puts "FBC eco_final antenna nets [check_antennas]"
require {[report_macro_diodes eco_final] == 0} "macro pins or gates on macro outputs without a diode of their own"

# SUPPLY PINS
# The panel and reset delay cells are dont_touch for the repairs, and global_connect skips dont_touch cells, so
# their supply pins were left on no net. They are released here, since no later stage resizes them.
foreach inst [$block getInsts] {
  if {[string match panel_delay_* [$inst getName]] || [string match reset_delay_* [$inst getName]]} { $inst setDoNotTouch 0 }
}
global_connect

# MACRO BLOCKAGES
# The routing blockages over the macros guide the routers only and stay out of the layout.
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}

# OUTPUTS
# The database and the DEF are written before any extraction, which would drop the router's patches.
file mkdir $build_dir/final
write_db $build_dir/final/final.odb
write_def $build_dir/final/final.def
write_verilog -remove_cells {sg13g2_fill_* sg13g2_Filler* sg13g2_Corner bondpad_70x70} $build_dir/final/final.v

# PICTURE
save_image -resolution 2.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build_dir/final/routed.png
