# ECO ROUND
# Sourced by flow/eco.tcl after its database is loaded with both corners and the flow's constraints.
# eco_round reads the extraction of the loaded database's routes, written by the report stage as
# route/NAME_slow.spef and route/NAME_fast.spef. It accepts the extraction when setup slack is not
# negative, hold slack is at least 0.02 ns and no pin is over its slew or capacitance target in a way
# that a repair below can act on. Otherwise it repairs toward 0.1 ns of setup and 0.05 ns of hold,
# reroutes what it changed and returns the number of cells touched.
#
# Every round repairs on sign-off's extraction, which this session reads to the picosecond (-0.449 ns
# on release-1.0's routes), and buffers no routed net by a wire-load estimate, so that every net keeps
# the parasitics that it was extracted with or gets a short new wire beside a macro pin:
# - Repair on routing estimates read the macro input nets on Metal5 short of their extracted load, and
#   49 macro input pins stayed over their slew limit at sign-off (release-1.0). Its incremental router
#   also stopped on a pin that the routing stage's antenna diodes had moved off its guides (GRT-0703,
#   trial c2).
# - repair_design on the extraction buffered 127 nets by wire loads (EST-0027), and after the reroute one
#   macro input path stood at -1.96 ns (trial eco-5).
# The driver of each pin over its slew or capacitance limit is sized up instead, a macro output over
# its limit gets a buffer beside the pin, so does a macro input whose driver is the largest buffer
# already, the setup repair only resizes and swaps pins, and hold buffers go beside the register
# inputs that need them. On release-1.0's routes one such round took setup from
# -0.449 ns to -0.03 ns and the macro slews from 49 pins to one (trial eco-6).
#
# The sizing aims 10% inside the macro inputs' slew limit (0.5952 ns in the slow view) and the macro
# outputs' capacitance limit, since the reroute of the resized cells moves their loads a little: without
# a margin one macro input landed at its limit (trial eco-6). The timer takes the tighter of the
# capacitance bound and each corner's Liberty limit; the slew target is checked here, since an SDC
# bound takes no pins. Pins that no repair can act on, such as the pads that drive the board's load,
# do not hold the stage open.
set accept_hold 0.02
set macro_cells [get_cells -filter "ref_name == $sram" *]
set macro_inputs [get_pins -of_objects $macro_cells -filter "direction == input"]
set macro_data_inputs [lmap pin $macro_inputs {expr {[get_property $pin name] in {A_CLK A_BIST_CLK} ? [continue] : $pin}}]
set read_data_pins [get_pins u_core.u_line_buffer.g_macro*.u_sram.rdata*/D]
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

# What the repair would do for a pin over its target: size, macro_output, macro_input, driver_output
# or nothing.
proc repair_action {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} { return "" }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL" || [$net getSigType] eq "CLOCK"} { return "" }
  set driver [net_driver $net]
  if {$driver eq "NULL" || [$driver isDoNotTouch]} { return "" }
  if {[[$driver getMaster] isBlock]} { return macro_output }
  if {[next_size [[$driver getMaster] getName]] ne ""} { return size }
  if {[[[$iterm getInst] getMaster] isBlock] && [$iterm isInputSignal]} { return macro_input }
  if {[[$driver getMaster] isCore] && ![regexp {^sg13g2_(buf|inv|dlygate|tie)} [[$driver getMaster] getName]]} {
    return driver_output
  }
  return ""
}

# Spare cells keep their cell, place and tie net through a round.
proc spare_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    lappend state [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] \
      [lmap iterm [$inst getITerms] {expr {[$iterm getNet] eq "NULL" ? "-" : [[$iterm getNet] getName]}}]]
  }
  return $state
}
set spares_before [spare_state]
proc spares_unchanged {label} {
  global spares_before
  require {[llength $spares_before] > 0} "$label: no spare cells in the database"
  require {[spare_state] eq $spares_before} "$label: a spare cell changed"
  puts "FBC $label spare cells unchanged [llength $spares_before]"
}

proc worst_endpoint_slack {pins} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# MACRO CLOCK CHAIN
# The tree stage sets the macro clock's delay chain on placement estimates, and after routing the macros
# were clocked up to 0.8 ns later than planned (run rel20), which the read paths pay for. One chain
# buffer less took w2b's worst read path from -0.025 ns to +0.11 ns, and its macro input setup from
# +0.274 ns to +0.145 ns (trial w2c). So on each extraction the chain loses its last buffer, or gains
# one, where the worst read path and the worst macro input differ by more than 0.2 ns, about one and a
# half buffer delays, and the smaller of the two is under the setup margin.
proc macro_chain_step {label margin} {
  global macro_data_inputs read_data_pins dbu
  set block [ord::get_db_block]
  set read [worst_endpoint_slack $read_data_pins]
  set input [worst_endpoint_slack $macro_data_inputs]
  set chain [lmap inst [$block getInsts] {expr {[string match clkbuf_macro_delay_* [$inst getName]] ? [$inst getName] : [continue]}}]

  # The chain's last buffer is the first one met going up the macro clock from a macro's clock pin.
  set macro [lindex [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}] 0]
  set last [net_driver [[$macro findITerm A_CLK] getNet]]
  while {$last ne "NULL" && ![string match clkbuf_macro_delay_* [$last getName]] && [$last findITerm A] ne "NULL"} {
    set last [net_driver [[$last findITerm A] getNet]]
  }
  puts [format "FBC %s macro clock chain %d buffers, worst read path %.3f ns, worst macro input %.3f ns" \
    $label [llength $chain] $read $input]
  if {[llength $chain] == 0 || min($read, $input) >= $margin || abs($read - $input) <= 0.2} { return 0 }
  require {$last ne "NULL" && [string match clkbuf_macro_delay_* [$last getName]]} "$label: no macro clock chain buffer above the macros"
  if {$read < $input} {
    set in_net [[$last findITerm A] getNet]
    set out_net [[$last findITerm X] getNet]
    foreach iterm [$out_net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $in_net
      }
    }
    set name [$last getName]
    odb::dbInst_destroy $last
    odb::dbNet_destroy $out_net
    puts "FBC $label macro clock chain buffer $name taken out"
  } else {
    set index [llength $chain]
    set load [lindex [lmap iterm [[[$last findITerm X] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    lassign [$last getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [pin_of $load] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clkbuf_macro_delay_$index -net_name clknet_macro_delay_$index
    puts "FBC $label macro clock chain buffer clkbuf_macro_delay_$index added"
  }
  return 1
}

# LATE CAPTURE
# A register on an early clock leaf leaves its paths short: in rel22's first ECO round the read
# register rdata[62] of g_macro[5] took its clock at 2.157 ns, 0.35 ns ahead of the core_clk mean, and
# missed by 0.153 ns behind the macro's 6.8 ns read, and in rel22b's second round check_valid of
# g_macro[10] and next_word[47] of the unpacker missed by 0.017 ns with 7.7 ns and 5.0 ns to spare on
# their outgoing paths, which sizing and pin swaps did not recover. A register under the margin whose
# outgoing paths have 1 ns to spare gets a delay cell in front of its clock pin, which moves its
# capture about 0.19 ns later, and a second one in a later round if it is still under the margin:
# in rel39, launch_men[5] stood at -0.133 ns behind one delay cell, on a 460 um wire from its logic
# in the centre band, with 2.29 ns to spare on its path to A_MEN. The hold repair of the round then
# covers its scan input.
# In capture mode every scan register is a port register, which sign-off holds within 0.6 ns of its
# clock's mean arrival at the slow corner. Two delay cells each took 19 BIST fail-address registers of
# g_macro[7] to 0.699 ns after the core_clk mean (run rel42), so a register takes one only while its
# clock arrives at most 0.15 ns after the mean, which leaves the cell's 0.3 ns within 0.45 ns of it.
proc late_capture {label margin} {
  global dbu
  if {![namespace exists ::clock_arrival]} { source /opt/signoff/sdc.tcl }
  set late_limit 0.15
  set arrival {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set times [dict map {pin corners} $pins {sta::time_sta_ui [dict get $corners slow]}]
    set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
    dict for {pin time} $times {
      set name [sta::get_full_name $pin]
      set offset [expr {$time - $mean}]
      if {![dict exists $arrival $name] || [dict get $arrival $name] < $offset} { dict set arrival $name $offset }
    }
  }
  set delayed 0
  set held 0
  foreach pin [all_registers -edge_triggered -data_pins] {
    if {[get_property $pin lib_pin_name] ne "D" || [string match spare_* [get_full_name $pin]]} continue
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || $slack >= $margin} continue
    set cell [get_cells -of_objects $pin]
    set clock_pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
    if {[llength $clock_pin] != 1} continue
    set clock_net [[sta::sta_to_db_pin $clock_pin] getNet]
    set first [net_driver $clock_net]
    if {[string match clkbuf_late_capture* [$first getName]] && \
        [string match clkbuf_late_capture* [[net_driver [[$first findITerm A] getNet]] getName]]} continue
    set outgoing [worst_endpoint_slack [get_pins -of_objects $cell -filter "direction == output"]]
    if {$outgoing < 1.0} continue
    set clock_name [get_full_name $clock_pin]
    if {![dict exists $arrival $clock_name] || [dict get $arrival $clock_name] > $late_limit} {
      incr held
      continue
    }
    lassign [[[sta::sta_to_db_pin $clock_pin] getInst] getLocation] x y
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $clock_pin -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clkbuf_late_capture -net_name clknet_late_capture
    incr delayed
  }
  puts "FBC $label late capture delays $delayed, held back by their clock arrival $held"
}

# New diodes of this round (not in SNAPSHOT) and diodes beyond the aim from their pin into the free
# site nearest their pin, within 40 um and in a row, where the diode and a site either side of it
# overlap no placed cell (the legalizer's check wants that much room).
proc place_new_diodes {label snapshot} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::macro_diode_master]
  set width [$master getWidth]
  set window [expr {40 * $dbu}]
  set diodes {}
  set far 0
  set now [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::macro_diode_master || [set key [macro_diode_owner $inst]] eq ""} continue
    if {![dict exists $snapshot [$inst getName]]} {
      lappend diodes $inst
      continue
    }
    regexp {^(.*)/([^/]+)$} $key -> inst_name pin_name
    set owner [$block findInst $inst_name]
    if {$owner eq "NULL" || [set iterm [$owner findITerm $pin_name]] eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set kind [expr {[[$owner getMaster] isBlock] ? "input" : "load"}]
    set distance [macro_diode_distance $iterm]
    if {$distance > $::macro_diode_reach($kind) && $distance < Inf} {
      lappend diodes $inst
      dict set now [$inst getName] $distance
      incr far
    }
  }
  if {[llength $diodes] == 0} { return }
  # Placed cells of each row, by the row's lower edge.
  set occupied [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || ![string match CORE* [[$inst getMaster] getType]]} continue
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set worst 0.0
  set unplaced 0
  foreach diode $diodes {
    regexp {^(.*)/([^/]+)$} [macro_diode_owner $diode] -> inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [$iterm getAvgXY] found px py
    set best {}
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {abs([$row_box yMin] - $py) > $window || [$row_box xMax] < $px - $window || [$row_box xMin] > $px + $window} continue
      set pitch [[$row getSite] getWidth]
      set spans [expr {[dict exists $occupied [$row_box yMin]] ? [dict get $occupied [$row_box yMin]] : {}}]
      set origin [expr {[$row_box xMin] + round(($px - $width / 2 - [$row_box xMin]) / double($pitch)) * $pitch}]
      for {set step 0} {$step * $pitch <= $window} {incr step} {
        set found_x {}
        foreach x [list [expr {$origin - $step * $pitch}] [expr {$origin + $step * $pitch}]] {
          if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} continue
          set clash 0
          foreach span $spans {
            if {$x - $pitch < [lindex $span 1] && [lindex $span 0] < $x + $width + $pitch} { set clash 1; break }
          }
          if {!$clash} { set found_x $x; break }
        }
        if {$found_x ne ""} {
          set cost [expr {abs($found_x + $width / 2 - $px) + abs([$row_box yMin] + [$row_box dy] / 2 - $py)}]
          if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $row $found_x] }
          break
        }
      }
    }
    if {$best eq "" || ([dict exists $now [$diode getName]] && [lindex $best 0] / double($dbu) >= [dict get $now [$diode getName]])} {
      incr unplaced
      continue
    }
    lassign $best cost row x
    set old_box [$diode getBBox]
    set old_spans [dict get $occupied [$old_box yMin]]
    dict set occupied [$old_box yMin] [lsearch -all -inline -not -exact $old_spans [list [$old_box xMin] [$old_box xMax]]]
    $diode setOrient [$row getOrient]
    $diode setLocation $x [[$row getBBox] yMin]
    dict lappend occupied [[$row getBBox] yMin] [list $x [expr {$x + $width}]]
    set worst [expr {max($worst, $cost / double($dbu))}]
  }
  puts [format "FBC %s diodes new %d and beyond the aim %d, into free sites up to %.1f um from their pin, %d left where they were" \
    $label [expr {[llength $diodes] - $far}] $far $worst $unplaced]
}

proc eco_round {label name drc_file may_repair} {
  global build_dir dbu
  set block [ord::get_db_block]
  read_spef -corner slow $build_dir/route/${name}_slow.spef
  read_spef -corner fast $build_dir/route/${name}_fast.spef
  report_corner_slacks ${label}_extracted {slow fast}
  set violations [limit_violations]
  set repairable [lmap pin $violations {expr {[repair_action $pin] ne "" ? $pin : [continue]}}]
  set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
  global accept_hold
  puts [format "FBC %s from setup %.3f ns, hold %.3f ns, %d pins over slew or capacitance with margin, %d repairable" \
    $label $setup_slack $hold_slack [llength $violations] [llength $repairable]]
  # The fill is placed again by the last stage in any case.
  remove_fillers
  if {[llength $repairable] == 0 && $setup_slack >= 0.0 && $hold_slack >= $accept_hold} { return -1 }
  if {!$may_repair} { return 0 }
  set hold_margin 0.05

  set snapshot [cell_snapshot]
  global_route -start_incremental

  # SLEW AND CAPACITANCE
  # A net that gets a buffer keeps its driver and its extracted parasitics until the next extraction,
  # so it takes one buffer in a round: read again in the next pass, A_DOUT[1] of g_macro[6] took four
  # in a row, 0.36 ns on its read path (trial w2).
  set resized 0
  set buffered 0
  set buffered_in 0
  set buffered_out 0
  set buffered_nets {}
  for {set pass 1} {$pass <= 4 && [llength $violations] > 0} {incr pass} {
    set changed 0
    set done_nets {}
    foreach name $violations {
      set action [repair_action $name]
      if {$action eq ""} continue
      set iterm [sta::sta_to_db_pin [get_pins $name]]
      set net [$iterm getNet]
      if {[$net getName] in $done_nets || [$net getName] in $buffered_nets} continue
      lappend done_nets [$net getName]
      if {$action ne "size"} { lappend buffered_nets [$net getName] }
      set driver [net_driver $net]
      if {$action eq "macro_output"} {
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
      } elseif {$action eq "driver_output"} {
        # A gate at the largest size of its family: a buffer beside its output drives the net's loads.
        # Two nor2_2 outputs on long wires read 368.5 and 310.9 fF against their 300 fF at sign-off
        # (run rel39).
        set output [lindex [lmap term [$driver getITerms] {expr {[$term getNet] eq $net && [$term isOutputSignal] ? $term : [continue]}}] 0]
        lassign [$output getAvgXY] found x y
        set loads [lmap term [$net getITerms] {expr {[$term isInputSignal] ? [pin_of $term] : [continue]}}]
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
          -buffer_name eco_driver_out -net_name eco_driver_out_net
        incr buffered_out
        incr changed
      } elseif {$action eq "size"} {
        replace_cell [get_cells [$driver getName]] [next_size [[$driver getMaster] getName]]
        incr resized
        incr changed
      } else {
        # A macro input whose driver is the largest buffer already: a buffer beside the macro's pin
        # edge drives it and the net's other macro inputs in the same channel, and the long wire ends
        # at that buffer's input instead of the macro pin (A_BIST_MEN of g_macro[1] at 0.833 ns
        # against 0.595 ns behind a buf_16, run rel14).
        set macro [$iterm getInst]
        lassign [$iterm getAvgXY] found x y
        set box [$macro getBBox]
        set y [expr {$y < ([$box yMin] + [$box yMax]) / 2 ? [$box yMin] - 10 * $dbu : [$box yMax] + 10 * $dbu}]
        set loads {}
        foreach term [$net getITerms] {
          if {![$term isInputSignal] || ![[[$term getInst] getMaster] isBlock]} continue
          lassign [$term getAvgXY] found tx ty
          if {abs($tx - $x) + abs($ty - $y) <= 150 * $dbu} { lappend loads [pin_of $term] }
        }
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
          -buffer_name eco_macro_in -net_name eco_macro_in_net
        incr buffered_in
        incr changed
      }
    }
    if {$changed == 0} break
    set violations [limit_violations]
  }
  puts [format "FBC %s drivers sized up %d, macro output buffers %d, macro input buffers %d, gate output buffers %d, pins still over slew or capacitance %d" \
    $label $resized $buffered $buffered_in $buffered_out [llength $violations]]

  # FAR CLOCK SINKS
  # A register clock pin more than 150 um from the driver of its clock net gets a buffer beside it. The
  # tree stage does this for its own leaf nets, but a repair buffer on a jtag_tck trunk net carried a
  # boundary-scan cell 621 um away, at 209.7 ps of clock slew against 150 ps at the typical corner
  # (run rel39).
  set far_sinks 0
  foreach clock_net [[ord::get_db_block] getNets] {
    if {[$clock_net getSigType] ne "CLOCK" || [set driver [net_driver $clock_net]] eq "NULL"} continue
    if {![[$driver getMaster] isCore]} continue
    lassign [$driver getLocation] driver_x driver_y
    foreach term [$clock_net getITerms] {
      if {![$term isInputSignal]} continue
      set sink [$term getInst]
      if {![[$sink getMaster] isCore] || [regexp {^sg13g2_(buf|inv|antenna)} [[$sink getMaster] getName]]} continue
      lassign [$sink getLocation] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) <= 150 * $dbu} continue
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list [pin_of $term]] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name clkbuf_eco_sink -net_name clknet_eco_sink
      [$term getNet] setSigType CLOCK
      incr far_sinks
    }
  }
  puts "FBC $label far clock sinks buffered $far_sinks"

  # The macro clock chain is judged after the slew repairs, since a macro input over its slew limit
  # misses by its wire and not by the clock: rel22's first round read A_BIST_DIN of g_macro[11] at
  # -0.643 ns before its buffer, added a chain buffer and left the read paths 0.12 ns worse.
  macro_chain_step $label 0.1
  late_capture $label 0.05

  # SETUP AND HOLD
  repair_timing -setup -setup_margin 0.1 -sequence "sizeup,swap"
  if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2
  }
  # The hold repair leaves single endpoints that it cannot buffer (RSZ-0064). One scan input stayed
  # 0.035 ns short at sign-off (run release-1.0). A delay cell goes beside each register input still
  # under the margin, where its setup slack has 1 ns of room for it. Register inputs are read by their
  # own slack, since the path ends of a search made after the repair aborted OpenROAD (trial eco-4).
  set short {}
  foreach pin [all_registers -data_pins] {
    if {[string match spare_* [get_full_name $pin]]} continue
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {![string is double -strict $hold] || ![string is double -strict $setup]} continue
    if {$hold < $hold_margin && $setup >= 1.0} { lappend short [get_full_name $pin] }
  }
  foreach name $short {
    set pin [get_pins $name]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    lassign [[$iterm getInst] getLocation] x y
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name hold_delay -net_name hold_delay_net
  }
  puts "FBC $label hold delay cells [llength $short]"

  # MACRO DIODES
  # A buffer at a macro pin or on a macro output leaves the pin or the new gate without a diode beside
  # it (flow/macro_diodes.tcl). A diode that stands farther from its pin than the aim (30 um from a
  # macro input, 20 um from a gate) is a wire on its net, on the read path for a gate on a macro
  # output: rel39's routed database had 232 such gate diodes, the farthest 373 um from its register
  # after the first round's legalizer, which moves only new and resized cells. So new diodes and those
  # beyond the aim go straight into the free site nearest their pin.
  macro_diodes $label
  place_new_diodes $label $snapshot
  report_corner_slacks ${label}_repaired {slow fast}

  set touched [reroute_changes $snapshot $drc_file]
  puts "FBC $label cells added, resized or moved $touched"
  return $touched
}
