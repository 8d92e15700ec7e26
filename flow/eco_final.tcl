source flow/setup.tcl
set ::clock_tree_built 1
load_stage $build_dir/route/8_eco.odb constraints/flow.sdc {slow fast}
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_sighold sg13g2_antennanp}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file delete -force $build_dir/route/eco_final_drc.rpt

# PANEL PORTS
# As in the first round.
set_false_path -to [get_ports {panel_de panel_hsync panel_vsync panel_data[*]}]
set_dont_touch [get_cells {panel_delay_* reset_delay_*}]
source flow/eco_round.tcl

# LAST ROUND
# On the extraction of the second round's routes (flow/eco_round.tcl). A round's reroute also moves
# nets that it did not change: after two rounds the detailed router's repairs had lengthened A_DIN[27]
# of g_macro[6] and g_macro[10] by 14% beside a new macro input buffer, to 0.380 ns at the fast corner
# against 0.38 ns (trial c4), and the extraction after the last round is sign-off's.
eco_round eco_final 8_eco $build_dir/route/eco_final_drc.rpt 0.05

# ANTENNA REPAIR
# Rerouted nets can break the ratio again, so diodes and the router take up to three rounds. The
# address nets fan out along the macros' pin edges on Metal2, and a diode outside the halo left one
# of them at 318.6 after two rounds (run release-2), so later rounds ask for a wider margin.
for {set round 1} {$round <= 3} {incr round} {
  set antenna_nets [check_antennas]
  if {$antenna_nets == 0} break
  repair_antennas sg13g2_antennanp -ratio_margin [expr {10 * $round}]
  global_connect
  detailed_route -output_drc $build_dir/route/eco_final_drc.rpt -verbose 1
}

# FILL
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set failed [catch {check_placement -verbose} message]
require {!$failed} "check_placement: $message"
global_connect

# COUNTS
# The router's violations are those of its last run: this stage's, an earlier round's or the routing stage's.
check_antennas -report_file $build_dir/route/eco_antenna.rpt
set router_violations 0
foreach report {eco_final_drc.rpt eco_second_drc.rpt eco_drc.rpt drc.rpt} {
  if {![file exists $build_dir/route/$report]} continue
  set handle [open $build_dir/route/$report]
  set router_violations [llength [regexp -all -line -inline {^violation type} [read $handle]]]
  close $handle
  break
}
puts "FBC eco_final router violations $router_violations"
puts "FBC eco_final antenna nets [check_antennas]"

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
