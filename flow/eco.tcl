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

# SLACK AND ANTENNAS
# The decision rests on the report stage's single-corner figures, in func mode at both corners.
proc read_slacks {corner} {
  global build_dir
  set handle [open $build_dir/route/slack_6_route_$corner.txt]
  set slacks [read $handle]
  close $handle
  return $slacks
}
lassign [read_slacks slow] setup_slack slow_hold
lassign [read_slacks fast] fast_setup fast_hold
set setup_slack [expr {min($setup_slack, $fast_setup)}]
set hold_slack [expr {min($slow_hold, $fast_hold)}]
set antenna_nets [check_antennas]
puts [format "FBC eco from setup %.3f ns, hold %.3f ns, %d antenna nets" $setup_slack $hold_slack $antenna_nets]

# TIMING REPAIR
# Only where the routed design misses. Cells that the repair adds, resizes or moves lose their wires,
# and the incremental global route and the detailed router connect them again. The repair runs with
# both corners loaded at sign-off's RC. Hold keeps 0.08 ns, because the routing estimate read 0.095 ns
# more hold slack than sign-off's minimum RC on the same paths (run release-2).
if {$setup_slack < 0.0 || $hold_slack < 0.0} {
  set snapshot [cell_snapshot]

  # The repair estimates every net from its routing, which gave the report stage's slow slack to the
  # picosecond, and the incremental router estimates the nets that it changes. With the extracted SPEF
  # instead, it took wire loads for its new nets and left 1X buffers driving 0.3 to 0.5 pF (run
  # release-1).
  remove_fillers
  global_route -start_incremental
  estimate_parasitics -global_routing
  set_max_transition 1.0 [current_design]
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -setup_margin 0.1 -sequence "unbuffer,sizeup,swap,clone,split"
  repair_timing -hold -hold_margin 0.08 -max_buffer_percent 5

  # The hold repair leaves single endpoints that it cannot buffer (RSZ-0064). One scan input stayed
  # 0.035 ns short at sign-off (run release-1.0). A delay cell goes beside each register input still
  # under the margin, where its setup slack has 1 ns of room for it.
  # Register inputs are read by their own slack, since the path ends of a search made after the
  # repair aborted OpenROAD (trial eco-4).
  set short {}
  foreach pin [all_registers -data_pins] {
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {![string is double -strict $hold] || ![string is double -strict $setup]} continue
    if {$hold < 0.08 && $setup >= 1.0} { lappend short [get_full_name $pin] }
  }
  set hold_cells 0
  foreach name $short {
    set pin [get_pins $name]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    lassign [[$iterm getInst] getLocation] x y
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name hold_delay -net_name hold_delay_net
    incr hold_cells
  }
  puts "FBC eco hold delay cells $hold_cells"

  set touched [reroute_changes $snapshot $build_dir/route/eco_drc.rpt]
  puts "FBC eco cells added, resized or moved $touched"
}

# The extraction of this round's routes decides the next one (flow/eco_final.tcl).
write_db $build_dir/route/7_eco.odb
