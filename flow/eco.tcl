source flow/setup.tcl
set ::clock_tree_built 1
load_stage $build_dir/route/6_route.odb constraints/flow.sdc {slow fast}
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_sighold sg13g2_antennanp}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file delete -force $build_dir/route/eco_drc.rpt $build_dir/route/7_eco.odb

# PANEL PORTS
# Balanced at one corner by the tree stage, and left alone here as in the repair after the tree.
set_false_path -to [get_ports {panel_de panel_hsync panel_vsync panel_data[*]}]
set_dont_touch [get_cells {panel_delay_* reset_delay_*}]
source flow/eco_round.tcl
puts "FBC eco antenna nets before repair [check_antennas]"

# FIRST ROUND
# On the extraction of the routing stage's routes (flow/eco_round.tcl). Hold keeps 0.05 ns.
eco_round eco 6_route $build_dir/route/eco_drc.rpt 0.05

# The extraction of this round's routes decides the next one (flow/eco_final.tcl).
write_db $build_dir/route/7_eco.odb
