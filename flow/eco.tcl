source flow/setup.tcl
set ::clock_tree_built 1
# The first round reads the routing stage's database and the second the first round's
# (FBC_ECO_INPUT, FBC_ECO_OUTPUT and the stage name FBC_ECO_STAGE).
set input $::env(FBC_ECO_INPUT)
set output $::env(FBC_ECO_OUTPUT)
set stage $::env(FBC_ECO_STAGE)
load_stage $build_dir/route/$input.odb constraints/flow.sdc {slow fast}
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_sighold sg13g2_antennanp}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set drc_file $build_dir/route/${stage}_drc.rpt
file delete -force $drc_file $build_dir/route/$output.odb

# PANEL PORTS
# Balanced at one corner by the tree stage, and left alone here as in the repair after the tree.
set_false_path -to [get_ports {panel_de panel_hsync panel_vsync panel_data[*]}]
set_dont_touch [get_cells {panel_delay_* reset_delay_*}]
source flow/eco_round.tcl
puts "FBC $stage antenna nets before repair [check_antennas]"

# ROUND
# On the extraction of the input's routes (flow/eco_round.tcl). Hold keeps 0.05 ns.
eco_round $stage $input $drc_file 0.05

# ANTENNAS
# Diodes and their reroute come before the next round's extraction, so that its sizing sees them: the
# antenna repair at the end of the ECO put 57 diodes on 18 nets after the sizing, and 6 macro inputs and
# one macro output ended over their limits (run rel13). The last round repeats this for its own reroute.
for {set round 1} {$round <= 3} {incr round} {
  if {[check_antennas] == 0} break
  repair_antennas sg13g2_antennanp -ratio_margin [expr {10 * $round}]
  global_connect
  detailed_route -output_drc $drc_file -verbose 1
}
puts "FBC $stage antenna nets after repair [check_antennas]"

# The extraction of this round's routes decides the next one.
write_db $build_dir/route/$output.odb
