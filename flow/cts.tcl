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
# shared with the far loads within 40 um of it. A macro's clock pins lie on its pin edge, a few hundred
# um from its origin: their buffer stands 10 um outside that edge, beside the pins. Placed at the origin,
# it drove 0.33 pF round a macro to A_CLK at 0.854 ns of slew, which stretched that macro's read to
# 7.1 ns (run rel11, global route).
set dbu [$block getDbUnitsPerMicron]
proc sink_location {iterm} {
  global dbu
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} { return [$inst getLocation] }
  lassign [$iterm getAvgXY] found x y
  set box [$inst getBBox]
  if {$y < ([$box yMin] + [$box yMax]) / 2} {
    return [list $x [expr {[$box yMin] - 10 * $dbu}]]
  }
  return [list $x [expr {[$box yMax] + 10 * $dbu}]]
}
set sink_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [set driver [net_driver $net]] eq "NULL"} continue
  if {![string match clkbuf_* [$driver getName]]} continue
  lassign [$driver getLocation] driver_x driver_y
  set groups {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [string match clkbuf_* [[$iterm getInst] getName]]} continue
    lassign [sink_location $iterm] x y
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

# PORT REGISTER BRANCHES
# Sign-off holds the registers on port paths to a window around their mean clock arrival. Two groups
# fell outside it on the tree builder's leaves (run release-2). The falling-edge registers that head
# the chains took their edge through the clock pad, which passes a falling edge about 0.7 ns later than
# a rising one, and stood 1.28 ns after the core_clk mean at the slow corner. Four host capture
# registers stood 0.59 ns after the host_pclk mean behind the buffers of isolated sinks. Each group
# gets a branch of its own, a root buffer at the clock pad and one leaf buffer for at most 8 sinks,
# and delay buffers ahead of the root bring its mean arrival to the target at the slow corner.
proc mean_arrival {pins edge {clock core_clk}} {
  sta::worst_slack_cmd max
  set total 0.0
  set count 0
  foreach pin $pins {
    set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
    set arrivals [::clock_arrival::at_vertex $vertex $edge]
    if {![dict exists $arrivals $clock]} continue
    set total [expr {$total + [lindex [dict values [dict get $arrivals $clock]] 0]}]
    incr count
  }
  require {$count > 0} "no $clock arrival at [llength $pins] pins"
  return [sta::time_sta_ui [expr {$total / $count}]]
}

# Moves SINKS (clock input iterms) onto a branch from SOURCE_NET and returns the root buffer.
proc port_branch {name source_net sinks root_location} {
  global block
  set source_name [$source_net getName]
  foreach iterm $sinks {
    set pin [pin_of $iterm]
    disconnect_pin [get_full_name [get_nets -of_objects $pin]] $pin
    connect_pin $source_name $pin
  }
  insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [lmap iterm $sinks {pin_of $iterm}] -location $root_location \
    -buffer_name clkbuf_${name}_root -net_name clknet_${name}_root
  # insert_buffer numbers the names that it is given, so each new buffer is found as its loads' driver.
  set root [net_driver [[lindex $sinks 0] getNet]]
  [[$root findITerm X] getNet] setSigType CLOCK
  set level 0
  set loads $sinks
  while {[llength $loads] > 8} {
    set next {}
    set index 0
    # The leaves' groups are at most 80 um across, as for the isolated sinks, and each level above
    # may span three times more. Grouped by count alone, the upper levels drove leaves up to 450 um
    # apart, and the falling-edge registers spread over 0.93 ns at global route (run rel25).
    foreach group [bisect_groups $loads 8 [expr {80.0 * 3 ** $level}]] {
      set buffer clkbuf_${name}_${level}_$index
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [lmap iterm $group {pin_of $iterm}] -location [centroid $group] \
        -buffer_name $buffer -net_name clknet_${name}_${level}_$index
      set inst [net_driver [[lindex $group 0] getNet]]
      [[$inst findITerm X] getNet] setSigType CLOCK
      lappend next [$inst findITerm A]
      incr index
    }
    set loads $next
    incr level
  }

  # Top repeaters
  # Every load of the root gets the same number of buffers on its way, spaced along the line to it,
  # so that no clock wire in the branch runs much over 300 um and the paths keep equal depth.
  lassign [$root getLocation] root_x root_y
  set farthest 0.0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    set farthest [expr {max($farthest, (abs($x - $root_x) + abs($y - $root_y)) / 1000.0)}]
  }
  set repeaters [expr {int(ceil($farthest / 300.0)) - 1}]
  set index 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    set load $iterm
    for {set step $repeaters} {$step > 0} {incr step -1} {
      set fraction [expr {double($step) / ($repeaters + 1)}]
      set location [list [expr {($root_x + ($x - $root_x) * $fraction) / 1000.0}] [expr {($root_y + ($y - $root_y) * $fraction) / 1000.0}]]
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [pin_of $load] -location $location \
        -buffer_name clkbuf_${name}_top_${index}_$step -net_name clknet_${name}_top_${index}_$step
      set inst [net_driver [$load getNet]]
      [[$inst findITerm X] getNet] setSigType CLOCK
      set load [$inst findITerm A]
    }
    incr index
  }
  puts [format "FBC %s branch %d levels, %d repeaters on each of the root's %d loads, the farthest %.0f um away" \
    $name $level $repeaters [llength $loads] $farthest]
  return $root
}

# Clock buffers that the moves left without loads are removed, up the tree.
proc remove_idle_clock_buffers {} {
  global block
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![string match clkbuf_* [$inst getName]] && ![string match clkload* [$inst getName]]} continue
      set output [$inst findITerm X]
      if {$output eq "NULL" || [set net [$output getNet]] eq "NULL"} continue
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} continue
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set found 1
    }
  }
  return $removed
}

# Delay buffers ahead of ROOT until PINS reach TARGET at EDGE.
proc delay_branch {name root pins edge clock target} {
  global block
  set location [list [expr {[lindex [$root getLocation] 0] / 1000.0}] [expr {[lindex [$root getLocation] 1] / 1000.0}]]
  set added 0
  set step 0.15
  while {[set arrival [mean_arrival $pins $edge $clock]] < $target - $step / 2 && $added < 20} {
    set count [expr {max(1, int(($target - $arrival) / $step))}]
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [pin_of [$root findITerm A]] -location $location \
        -buffer_name clkbuf_${name}_delay_$added -net_name clknet_${name}_delay_$added
      set root [net_driver [[$root findITerm A] getNet]]
      [[$root findITerm X] getNet] setSigType CLOCK
      incr added
    }
    estimate_parasitics -placement
    set step [expr {max(0.02, ([mean_arrival $pins $edge $clock] - $arrival) / $count)}]
  }
  return [list $added [mean_arrival $pins $edge $clock]]
}

# Falling-edge registers: each has its own clock inverter, which joins the branch. The branches are
# built before the parasitics are estimated, because the estimator refuses moved pins (EST-0104).
set fall_clocks [get_pins [lmap pin [all_registers -fall_clock core_clk -edge_triggered -clock_pins] {get_full_name $pin}]]
set rise_clocks [get_pins [lmap pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {get_full_name $pin}]]
set fall_sinks {}
foreach pin $fall_clocks {
  set iterm [sta::sta_to_db_pin $pin]
  set inverter [net_driver [$iterm getNet]]
  require {[string match sg13g2_inv_* [[$inverter getMaster] getName]]} "[get_full_name $pin] has no clock inverter of its own"
  lappend fall_sinks [$inverter findITerm A]
}
# The branch starts at the buffer beside the clock pad. Tapped at the register tree's root instead, its
# clock ran from the pad to the die's centre and back to the sinks, and the heads stood 2.78 to 3.13 ns
# against a mean of 2.32 ns once routed (run release-1.0), with no room left for delay buffers.
lassign [centroid $fall_sinks] centre_x centre_y
set source $pad_buffer
lassign [$source getLocation] x y
set nearest [expr {abs($x / double($dbu) - $centre_x) + abs($y / double($dbu) - $centre_y)}]
set source_net [lindex [lmap iterm [$source getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]}}] 0]
set fall_root [port_branch fall $source_net $fall_sinks [list $centre_x $centre_y]]
puts [format "FBC falling-edge branch taps %s (%s), %.0f um from the sinks' centroid" [$source getName] \
  [[$source getMaster] getName] $nearest]

# Host capture registers: the registers that the host input pads reach, on one branch from the pad
# that is brought to the mean arrival of the other host_pclk registers.
# The boundary-scan cells that the same pads reach run on jtag_tck and stay where they are.
set host_names [lmap pin [all_registers -clock host_pclk -edge_triggered -clock_pins] {get_full_name $pin}]
set capture_sinks {}
foreach name [pad_registers u_pad_host_\[dhv\]*] {
  set iterm [[$block findInst $name] findITerm CLK]
  if {[get_full_name [pin_of $iterm]] in $host_names} { lappend capture_sinks $iterm }
}
set capture_names [lmap iterm $capture_sinks {get_full_name [pin_of $iterm]}]
set capture_clocks [get_pins $capture_names]
set host_clocks [get_pins [lmap name $host_names {expr {$name in $capture_names ? [continue] : $name}}]]
set host_pad [$block findInst u_pad_host_pclk]
require {$host_pad ne "NULL"} "no host_pclk pad"
lassign [[$host_pad findITerm p2c] getAvgXY] found host_x host_y
set capture_root [port_branch capture [[$host_pad findITerm p2c] getNet] $capture_sinks \
  [list [expr {$host_x / 1000.0}] [expr {$host_y / 1000.0}]]]
puts "FBC clock buffers left without loads and removed [remove_idle_clock_buffers]"

# Branch delays
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# The branch is aimed 0.3 ns ahead of the placement estimate. On rel25's placement the branch came out
# 0.17 ns later at global route than estimated here and the core_clk mean 0.12 ns earlier.
set target [expr {[mean_arrival $rise_clocks rise] - 0.3}]
lassign [delay_branch fall $fall_root $fall_clocks rise core_clk $target] added arrival
puts [format "FBC falling-edge branch %d registers, %d delay buffers, at %.3f ns against a target of %.3f ns, 0.3 ns ahead of the core_clk mean (slow corner)" \
  [llength $fall_clocks] $added $arrival $target]
set target [mean_arrival $host_clocks rise host_pclk]
lassign [delay_branch capture $capture_root $capture_clocks rise host_pclk $target] added arrival
puts [format "FBC host capture branch %d registers, %d delay buffers, at %.3f ns against the host_pclk mean of %.3f ns (slow corner)" \
  [llength $capture_clocks] $added $arrival $target]

# MACRO CLOCK DELAY
# The tree builder gives the macros a shallow tree of their own, so they are clocked up to 2 ns ahead of
# the registers. Their inputs are launched on the falling edge, which the clock pad passes later than the
# rising one, and their read data are captured on the rising edge. A buffer chain ahead of the macro
# tree brings the macros to the middle of those two arrivals at the slow corner, where both paths bind. Each
# round adds as many buffers as the last one's delay says are still missing.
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

# FALLING-EDGE SCAN ENABLE
# Hold repair puts delay cells behind the host_de pad for the host capture register, and the scan-enable
# gate sat behind them, so the half-period path to the SE pins of the falling-edge registers carried
# them. Those registers capture scan_en half a period after the tester's edge and need no hold delay.
# They take a copy of the gate, fed straight from the pad and placed at their centroid.
set enable_gate [lindex [lmap inst [$block getInsts] {expr {[string match u_core.u_scan_port.* [$inst getName]] &&
  [string match sg13g2_and2_* [[$inst getMaster] getName]] ? $inst : [continue]}}] 0]
require {$enable_gate ne ""} "no scan-enable gate in u_core.u_scan_port"
set host_de_net [[[$block findInst u_pad_host_de] findITerm p2c] getNet]
set fall_enables [lmap pin [get_pins -of_objects [all_registers -fall_clock core_clk -cells] -filter "lib_pin_name == SCE"] {sta::sta_to_db_pin $pin}]
require {[llength $fall_enables] == [llength $fall_clocks]} "[llength $fall_enables] SE pins on [llength $fall_clocks] falling-edge registers"
set fall_gate [odb::dbInst_create $block [$enable_gate getMaster] [$enable_gate getName]_fall]
set fall_enable_net [odb::dbNet_create $block [$enable_gate getName]_fall_net]
foreach iterm [$enable_gate getITerms] {
  if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
  set source [net_driver $net]
  while {$source ne "NULL" && [string match sg13g2_buf_* [[$source getMaster] getName]]} {
    set source [net_driver [[$source findITerm A] getNet]]
  }
  if {$source ne "NULL" && [$source getName] eq "u_pad_host_de"} { set net $host_de_net }
  [$fall_gate findITerm [[$iterm getMTerm] getName]] connect $net
}
require {[lsearch [lmap iterm [$fall_gate getITerms] {$iterm getNet}] $host_de_net] >= 0} \
  "the scan-enable gate [$enable_gate getName] is not fed from the host_de pad"
[$fall_gate findITerm X] connect $fall_enable_net
foreach iterm $fall_enables {
  $iterm disconnect
  $iterm connect $fall_enable_net
}
lassign [centroid $fall_enables] enable_x enable_y
$fall_gate setLocation [expr {int($enable_x * $dbu)}] [expr {int($enable_y * $dbu)}]
$fall_gate setPlacementStatus PLACED
puts "FBC falling-edge scan enable [$fall_gate getName] drives [llength $fall_enables] SE pins from the host_de pad"

# LEGALIZATION
detailed_placement
set failed [catch {check_placement -verbose} message]
require {!$failed} "check_placement: $message"

write_db $build_dir/cts/4_tree.odb
