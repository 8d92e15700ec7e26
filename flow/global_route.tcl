source flow/setup.tcl
set ::clock_tree_built 1
load_stage $build_dir/cts/4_cts.odb constraints/flow.sdc {slow fast}
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_sighold sg13g2_antennanp}
source flow/macro_diodes.tcl

# PANEL PORTS
# The panel pads are judged one corner at a time, as in the repair after the tree.
set_false_path -to [get_ports {panel_de panel_hsync panel_vsync panel_data[*]}]
set_dont_touch [get_cells {panel_delay_* reset_delay_*}]

# LAYER ADJUSTMENT
# Crowding Metal2 slows detailed routing most, so Metal2 and Metal3 give up more of their capacity.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
foreach layer {Metal4 Metal5 TopMetal1 TopMetal2} {
  set_global_routing_layer_adjustment $layer 0.15
}

# PAD RING
# Without a blockage the router detours long nets along the pad ring, where the pads leave no
# capacity. Signal routing is kept out of the ring except for its inner 20 um, where the pad pins lie.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set ring [expr {int((140 + 180 - 20) * $dbu)}]
set die_side [$die xMax]
set ring_obstructions {}
foreach layer {Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  foreach box [list [list 0 0 $ring $die_side] [list [expr {$die_side - $ring}] 0 $die_side $die_side] \
                    [list 0 0 $die_side $ring] [list 0 [expr {$die_side - $ring}] $die_side $die_side]] {
    lappend ring_obstructions [odb::dbObstruction_create $block $tech_layer {*}$box]
  }
}

# MACROS
# Signals cross the macros on Metal5 and above. The SRAM abstract leaves gaps in its Metal2 and Metal4
# obstructions between the supply pins, and the first routing run jogged signals down into them and
# shorted them to VDD! and VSS!. Metal2 to Metal4 are blocked over each macro for both routers, except
# Metal2 in the 2 um along the pin edge, where the signal pins are reached.
set macro_obstructions {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set pin_edge [expr {2 * $dbu}]
  if {[$inst getOrient] eq "MX"} {
    set clear [list [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMax] - $pin_edge}]]
  } else {
    set clear [list [$box xMin] [expr {[$box yMin] + $pin_edge}] [$box xMax] [$box yMax]]
  }
  set whole [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach {layer area} [list Metal2 $clear Metal3 $whole Metal4 $whole] {
    lappend macro_obstructions [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$area]
  }
}

# MACRO DIODES
# Placed with the cells (flow/macro_diodes.tcl); the tree stage's repairs may have moved a pin onto a
# new net since.
macro_diodes global_route 1
detailed_placement
report_macro_diodes global_route_placed

# GLOBAL ROUTE
global_route -congestion_report_file $build_dir/route/congestion_unrepaired.rpt -congestion_iterations 10 -allow_congestion -verbose
estimate_parasitics -global_routing
report_corner_slacks global_route_unrepaired {slow fast}

# REPAIR
# The repairs before routing take Steiner wires, and nets that cross a macro row are routed well beyond
# them. Here the repairs see the routes themselves, and the design is then routed again. The incremental
# router spent over 20 minutes looking for nets near the congestion that the first route left, so the
# second route is a full one.
set_max_transition 1.0 [current_design]
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.1 -sequence "unbuffer,sizeup,swap,clone,split"
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 10

# FALLING-EDGE SCAN ENABLE
# Hold repair for the host capture register puts its delay cells at the host_de pad, ahead of every
# load, the scan-enable copy of the falling-edge registers included. In rel27 the half-period path to
# their SE pins then ran through two of them (1.42 ns) and stayed 0.027 ns short through five ECO
# rounds, which only swapped pins on it. The copy takes host_de again from a buffer beside the pad.
set block [ord::get_db_block]
set fall_gate [$block findInst u_core.u_scan_port.u_scan_en_fall]
require {$fall_gate ne "NULL"} "no scan-enable copy u_core.u_scan_port.u_scan_en_fall"
set host_de_pad [$block findInst u_pad_host_de]
set pad_net [[$host_de_pad findITerm p2c] getNet]
set fed 0
set bypassed 0
foreach iterm [$fall_gate getITerms] {
  if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
  set source [net_driver $net]
  set through {}
  while {$source ne "NULL" && [regexp {^sg13g2_(buf|dlygate)} [[$source getMaster] getName]]} {
    lappend through [[$source getMaster] getName]
    set source [net_driver [[$source findITerm A] getNet]]
  }
  if {$source eq "NULL" || [$source getName] ne "u_pad_host_de"} continue
  set bypassed [llength [lsearch -all -glob $through sg13g2_dlygate*]]
  if {$bypassed > 0} {
    $iterm disconnect
    $iterm connect $pad_net
    lassign [[$host_de_pad findITerm p2c] getAvgXY] found pad_x pad_y
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [pin_of $iterm] -location [list [expr {$pad_x / 1000.0}] [expr {$pad_y / 1000.0}]] \
      -buffer_name scan_en_fall_feed -net_name scan_en_fall_feed_net
  }
  set fed 1
}
require {$fed} "the scan-enable copy is not fed from the host_de pad"
puts "FBC falling-edge scan enable fed from the host_de pad, ahead of $bypassed delay cells"
# The repairs can split a net between buffers and leave a pin apart from its diode.
macro_diodes global_route_repaired
detailed_placement
report_macro_diodes global_route_repaired_placed
global_route -congestion_report_file $build_dir/route/congestion.rpt -congestion_iterations 10 -allow_congestion -verbose
estimate_parasitics -global_routing

utl::redirectFileBegin $build_dir/route/global_route_paths.rpt
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3
report_check_types -max_slew -max_capacitance -violators
utl::redirectFileEnd

# ANTENNAS
# Diode repair here reroutes a quarter of the nets, which took longer than the detailed route, so
# antennas are only counted here and repaired after detailed routing.
check_antennas -report_file $build_dir/route/antenna_global.rpt

# CHECKS
set failed [catch {check_placement -verbose} message]
require {!$failed} "check_placement: $message"
estimate_parasitics -global_routing
report_corner_slacks global_route {slow fast}

# The pad ring blockage only steers the global router, and the detailed router follows its guides.
foreach obstruction $ring_obstructions {
  odb::dbObstruction_destroy $obstruction
}

write_db $build_dir/route/5_grt.odb

# PICTURE
save_image -resolution 2.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Routing Congestion} true} $build_dir/route/congestion.png
