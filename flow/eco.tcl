source flow/setup.tcl
set ::clock_tree_built 1
set round $::env(FBC_ECO_ROUND)
set input $::env(FBC_ECO_INPUT)
set stage eco_$round
load_stage $build_dir/route/$input.odb constraints/flow.sdc {slow fast}
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_sighold sg13g2_antennanp}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set drc_file $build_dir/route/${stage}_drc.rpt
file delete -force $drc_file $build_dir/route/$stage.odb

# PANEL PORTS
# Balanced at one corner by the tree stage, and left alone here as in the repair after the tree.
set_false_path -to [get_ports {panel_de panel_hsync panel_vsync panel_data[*]}]
set_dont_touch [get_cells {panel_delay_* reset_delay_*}]
source flow/macro_diodes.tcl
source flow/eco_round.tcl

# ROUND
# On the extraction of the input's routes (flow/eco_round.tcl). An extraction that the round accepts,
# with no antenna violation, ends the stage, and this session writes no database. The last round may
# only accept.
set antenna_nets [check_antennas]
set touched [eco_round $stage $input $drc_file [expr {!$::env(FBC_ECO_LAST)}]]
if {$touched < 0 && $antenna_nets == 0} {
  spares_unchanged $stage
  puts "FBC $stage nothing to repair on the extraction of $input"
  exit 0
}
require {!$::env(FBC_ECO_LAST)} "$stage: repairs still needed on the extraction of $input after the last round"
require {$touched != 0 || $antenna_nets > 0} "$stage: misses on the extraction of $input that no repair changed"

# ANTENNAS
# Diodes and their reroute come before the next round's extraction, so that its sizing sees them: the
# antenna repair at the end of the ECO put 57 diodes on 18 nets after the sizing, and 6 macro inputs and
# one macro output ended over their limits (run rel13). The address nets fan out along the macros' pin
# edges on Metal2, and a diode outside the halo left one of them at 318.6 after two rounds (run
# release-2), so later rounds ask for a wider margin.
puts "FBC $stage antenna nets before repair [check_antennas]"
for {set pass 1} {$pass <= 3} {incr pass} {
  if {[check_antennas] == 0} break
  repair_antennas sg13g2_antennanp -ratio_margin [expr {10 * $pass}]
  global_connect
  detailed_route -output_drc $drc_file -verbose 1
}
puts "FBC $stage antenna nets after repair [check_antennas]"
report_macro_diodes $stage
spares_unchanged $stage

write_db $build_dir/route/$stage.odb
