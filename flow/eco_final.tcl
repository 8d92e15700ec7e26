source flow/setup.tcl
set ::clock_tree_built 1
load_stage $build_dir/route/7_eco.odb constraints/flow.sdc {slow fast}
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_sighold sg13g2_antennanp}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file delete -force $build_dir/route/eco_final_drc.rpt

# PANEL PORTS
# As in the first round.
set_false_path -to [get_ports {panel_de panel_hsync panel_vsync panel_data[*]}]
set_dont_touch [get_cells {panel_delay_* reset_delay_*}]

# EXTRACTED ROUND
# The first round repairs on routing estimates, and its reroute lands some nets longer than they were
# estimated: in release-1.0, 49 macro input pins stayed over their slew limit and setup at -0.449 ns,
# which this session reads to the picosecond from the extraction of the first round's routes, scaled to
# each corner as sign-off scales it. This round repairs on that extraction and adds no buffer on a net
# that is routed, so that every net keeps the parasitics that it was extracted with: repair_design on the
# extraction buffered 127 nets by wire loads (EST-0027), and after the reroute one macro input path
# stood at -1.96 ns (trial eco-5). The driver of each pin over its slew or capacitance limit is sized
# up instead, a macro output over its limit gets a buffer beside the pin, and the timing repair only
# resizes and swaps pins.
read_spef -corner slow $build_dir/route/7_eco_slow.spef
read_spef -corner fast $build_dir/route/7_eco_fast.spef
report_corner_slacks eco_extracted {slow fast}

# Pins over their slew or capacitance limit at any corner, by name.
proc limit_violations {} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -violators
  set report [utl::teeStringEnd]
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} { lappend pins $pin }
  }
  return [lsort -unique [concat $pins [macro_slew_misses]]]
}

# The next drive strength of a cell's family, or an empty string.
proc next_size {master_name} {
  if {![regexp {^(sg13g2_\w+?)_(\d+)$} $master_name -> family size]} { return "" }
  foreach bigger {2 4 8 16} {
    if {$bigger <= $size} continue
    set master [[ord::get_db] findMaster ${family}_$bigger]
    if {$master ne "NULL"} { return ${family}_$bigger }
  }
  return ""
}

# The sizing aims 10% inside the macro inputs' slew limit (0.5952 ns in the slow view) and the macro
# outputs' capacitance limit, since the reroute of the resized cells moves their loads a little: without
# a margin one macro input landed at its limit, and setup at -0.03 ns from a repair to +0.05 ns (trial
# eco-6). The timer takes the tighter of the capacitance bound and each corner's Liberty limit; the
# slew target is checked here, since an SDC bound takes no pins.
set macro_cells [get_cells -filter "ref_name == $sram" *]
set macro_inputs [get_pins -of_objects $macro_cells -filter "direction == input"]
set macro_slew_target [expr {0.9 * 0.5952}]
set_max_capacitance [expr {0.9 * 0.064}] [get_pins -of_objects $macro_cells -filter "name =~ A_DOUT*"]
set_max_transition 1.0 [current_design]
proc macro_slew_misses {} {
  global macro_inputs macro_slew_target
  set pins {}
  foreach pin $macro_inputs {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $macro_slew_target} { lappend pins [get_full_name $pin] }
  }
  return $pins
}

set violations [limit_violations]
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "FBC eco_final from setup %.3f ns, hold %.3f ns, %d pins over slew or capacitance with margin" \
  $setup_slack $hold_slack [llength $violations]]

# The first round leaves the fill out when it repairs, and this stage places it again in any case.
remove_fillers
if {[llength $violations] > 0 || $setup_slack < 0.0 || $hold_slack < 0.0} {
  set snapshot [cell_snapshot]
  global_route -start_incremental
  set resized 0
  set buffered 0
  set done_nets {}
  for {set pass 1} {$pass <= 4 && [llength $violations] > 0} {incr pass} {
    set changed 0
    foreach name $violations {
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 0} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} continue
      if {[$net getSigType] eq "CLOCK" || [$net getName] in $done_nets} continue
      lappend done_nets [$net getName]
      set driver [net_driver $net]
      if {$driver eq "NULL" || [$driver isDoNotTouch]} continue
      if {[[$driver getMaster] isBlock]} {
        # A macro output: a buffer beside the pin drives the net's loads.
        set output [lindex [lmap term [$driver getITerms] {expr {[$term getNet] eq $net && [$term isOutputSignal] ? $term : [continue]}}] 0]
        lassign [$output getAvgXY] found x y
        set loads [lmap term [$net getITerms] {expr {[$term isInputSignal] ? [pin_of $term] : [continue]}}]
        set box [$driver getBBox]
        set y [expr {$y < ([$box yMin] + [$box yMax]) / 2 ? [$box yMin] - 10 * $dbu : [$box yMax] + 10 * $dbu}]
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
          -buffer_name eco_macro_out -net_name eco_macro_out_net
        incr buffered
        incr changed
      } elseif {[set bigger [next_size [[$driver getMaster] getName]]] ne ""} {
        replace_cell [get_cells [$driver getName]] $bigger
        incr resized
        incr changed
      }
    }
    if {$changed == 0} break
    set done_nets {}
    set violations [limit_violations]
  }
  puts [format "FBC eco_final drivers sized up %d, macro output buffers %d, pins still over slew or capacitance %d" \
    $resized $buffered [llength $violations]]
  repair_timing -setup -setup_margin 0.1 -sequence "sizeup,swap"
  if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < 0.0} {
    repair_timing -hold -hold_margin 0.03 -max_buffer_percent 1
  }
  report_corner_slacks eco_extracted_repaired {slow fast}
  set touched [reroute_changes $snapshot $build_dir/route/eco_final_drc.rpt]
  puts "FBC eco_final cells added, resized or moved $touched"
}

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
# The router's violations are those of its last run: this stage's, the first round's or the routing stage's.
check_antennas -report_file $build_dir/route/eco_antenna.rpt
set router_violations 0
foreach report {eco_final_drc.rpt eco_drc.rpt drc.rpt} {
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
