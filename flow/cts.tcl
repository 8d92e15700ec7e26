source flow/setup.tcl
load_stage $build_dir/place/3_place.odb
set block [ord::get_db_block]
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_sighold sg13g2_antennanp}

# CHECKS
require_constrained flow.sdc

# CLOCK TREE
# The kit's Liberty fanout limit of 8 binds clock nets too, so leaves take clusters of 8 at most and
# the trunk is buffered every 200 um. Both clock pins of every macro are sinks of core_clk.
repair_clock_inverters
clock_tree_synthesis -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 200 -repair_clock_nets -apply_ndr none

# SINK CHECKS
set off_tree {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {A_CLK A_BIST_CLK} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} { lappend off_tree [$inst getName]/$pin }
  }
}
require {[llength $off_tree] == 0} "SRAM clock pins off the tree: $off_tree"

# ISOLATED SINKS
# Registers that stand beside their pads (host capture, boundary scan) are far from every other sink,
# and the tree reached them over 200 um or more of wire, with 580 ps of clock slew at the typical
# corner against 150 ps. Each leaf load more than 80 um from its driver gets a buffer beside it,
# shared with the far loads within 40 um of it.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}
set dbu [$block getDbUnitsPerMicron]
set sink_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [set driver [net_driver $net]] eq "NULL"} continue
  if {![string match clkbuf_* [$driver getName]]} continue
  lassign [$driver getLocation] driver_x driver_y
  set groups {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [string match clkbuf_* [[$iterm getInst] getName]]} continue
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= 80 * $dbu} continue
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] group_x group_y pins
      if {abs($x - $group_x) + abs($y - $group_y) <= 40 * $dbu} {
        lset groups $index [list $group_x $group_y [concat $pins [list $pin]]]
        set placed 1
        break
      }
    }
    if {!$placed} { lappend groups [list $x $y [list $pin]] }
  }
  foreach group $groups {
    lassign $group x y pins
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clkbuf_sink_$sink_buffers -net_name clknet_sink_$sink_buffers
    incr sink_buffers
  }
}
puts "FBC isolated clock sinks $sink_buffers buffers"

# CLOCK PAD
# The input pad drove the 0.26 pF of the core_clk root wire itself, and passed a falling edge 0.74 ns
# later than a rising one at the slow corner, which put the falling-edge launch registers 1.27 ns from
# the mean arrival (run release-1). A strong buffer beside the pad takes that load.
set clock_pad [$block findInst u_pad_core_clk]
lassign [[$clock_pad findITerm p2c] getAvgXY] found pad_x pad_y
set clock_loads [lmap iterm [[[$clock_pad findITerm p2c] getNet] getITerms] {expr {[$iterm isInputSignal] ? [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] : [continue]}}]
insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $clock_loads -location [list [expr {$pad_x / 1000.0}] [expr {$pad_y / 1000.0}]] \
  -buffer_name clkbuf_pad_core_clk -net_name clknet_pad_core_clk
set pad_buffer [lindex [lmap iterm [[[$clock_pad findITerm p2c] getNet] getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}] 0]
[[$pad_buffer findITerm X] getNet] setSigType CLOCK

# MACRO CLOCK DELAY
# The tree builder gives the macros a shallow tree of their own, so they are clocked up to 2 ns ahead of
# the registers. Their inputs are launched on the falling edge, which the clock pad passes later than the
# rising one, and their read data are captured on the rising edge. A buffer chain ahead of the macro
# tree brings the macros to the middle of those two arrivals at the slow corner, where both paths bind. Each
# round adds as many buffers as the last one's delay says are still missing.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc mean_arrival {pins edge} {
  sta::worst_slack_cmd max
  set total 0.0
  foreach pin $pins {
    set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
    set total [expr {$total + [lindex [dict values [dict get [::clock_arrival::at_vertex $vertex $edge] core_clk]] 0]}]
  }
  return [sta::time_sta_ui [expr {$total / [llength $pins]}]]
}
set macro_clocks [get_pins -of_objects [get_cells -filter "ref_name == $sram" *] -filter "name == A_CLK || name == A_BIST_CLK"]
set launch_clocks [get_pins u_core.u_line_buffer.launch_*/CLK]
set read_clocks [get_pins u_core.u_line_buffer.g_macro*.u_sram.rdata*/CLK]
set target [expr {([mean_arrival $launch_clocks rise] + [mean_arrival $read_clocks rise]) / 2}]

set first_macro [lindex [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}] 0]
set root [net_driver [[$first_macro findITerm A_CLK] getNet]]
while {[[net_driver [[$root findITerm A] getNet]] getName] ne [$pad_buffer getName]} {
  set root [net_driver [[$root findITerm A] getNet]]
}
set location [$root getLocation]
set root [get_cells [$root getName]]
set delay_buffers 0
set step 0.15
while {[set arrival [mean_arrival $macro_clocks rise]] < $target - $step / 2 && $delay_buffers < 40} {
  set count [expr {max(1, int(($target - $arrival) / $step))}]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins [get_full_name $root]/A] \
      -location [list [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]] \
      -buffer_name clkbuf_macro_delay_$delay_buffers -net_name clknet_macro_delay_$delay_buffers
    incr delay_buffers
  }
  estimate_parasitics -placement
  set step [expr {max(0.02, ([mean_arrival $macro_clocks rise] - $arrival) / $count)}]
}
puts [format "FBC macro clock delay %d buffers, macros at %.3f ns against a target of %.3f ns (slow corner)" \
  $delay_buffers [mean_arrival $macro_clocks rise] $target]

# PANEL DATA DELAY
# The output pads pass a falling edge faster than a rising one, so panel data can reach the pads ahead
# of the panel_pclk rise that launched with it. Delay cells ahead of the data pads hold each port
# 1.0 ns clear of hold at the slow corner, which leaves about 0.15 ns at the fast corner. This session
# reads one corner only, because a generated clock's latency mixes the corners of a multi-corner one.
set panel_ports {}
foreach port [get_ports {panel_de panel_hsync panel_vsync panel_data[*]}] {
  set pad [lindex [lmap iterm [[[$block findBTerm [get_full_name $port]] getNet] getITerms] {expr {[[[$iterm getInst] getMaster] isPad] ? [$iterm getInst] : [continue]}}] 0]
  lappend panel_ports [list [get_full_name $port] [$pad getName]/c2p]
}
set panel_delays 0
for {set round 0} {$round < 12} {incr round} {
  set short {}
  foreach entry $panel_ports {
    lassign $entry port pin
    if {[get_property [get_ports $port] slack_min] < 1.0} { lappend short $entry }
  }
  if {[llength $short] == 0} break
  foreach entry $short {
    lassign $entry port pin
    set pad [$block findInst [lindex [split $pin /] 0]]
    set location [[net_driver [[$pad findITerm c2p] getNet]] getLocation]
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $pin] \
      -location [list [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]] \
      -buffer_name panel_delay_$panel_delays -net_name panel_delay_net_$panel_delays
    incr panel_delays
  }
  estimate_parasitics -placement
}
set worst [tcl::mathfunc::min {*}[lmap entry $panel_ports {get_property [get_ports [lindex $entry 0]] slack_min}]]
puts [format "FBC panel data delay %d cells, worst panel hold slack %.3f ns (slow corner)" $panel_delays $worst]

# RESET DELAY
# In the test modes rst_n is a tester input timed from the core_clk pin, and it reached the reset pins
# 2.35 ns ahead of removal at the slow corner and 1.21 ns at the fast one (run release-1). Six delay
# cells behind the pad add about 4.0 ns at the slow corner and 1.7 ns at the fast one. The functional
# reset is released through the synchronizers, so it loses nothing.
set reset_pad [$block findInst u_pad_rst_n]
require {$reset_pad ne "NULL"} "no rst_n pad"
lassign [$reset_pad getLocation] pad_x pad_y
set reset_net [[$reset_pad findITerm p2c] getNet]
set reset_location [list [expr {$pad_x / double($dbu)}] [expr {$pad_y / double($dbu)}]]
for {set index 0} {$index < 6} {incr index} {
  set loads [lmap iterm [$reset_net getITerms] {expr {[$iterm isInputSignal] ? [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] : [continue]}}]
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $loads -location $reset_location \
    -buffer_name reset_delay_$index -net_name reset_delay_net_$index
}
puts "FBC reset delay 6 cells behind the rst_n pad"

# LEGALIZATION
detailed_placement
set failed [catch {check_placement -verbose} message]
require {!$failed} "check_placement: $message"

write_db $build_dir/cts/4_tree.odb
