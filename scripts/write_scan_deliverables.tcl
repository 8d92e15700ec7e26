set odb $::env(FBC_ODB)
set out_dir [expr {[info exists ::env(FBC_DELIVERABLES)] ? $::env(FBC_DELIVERABLES) : "build/fbc_chip/deliverables"}]
read_db $odb
set block [ord::get_db_block]
set chain_count 16
set failures 0

proc fail {message} {
  global failures
  puts "FAIL  $message"
  incr failures
}

# NET TRACING
# Buffers and delay cells that repair puts on a scan path are passed through, and inverters are
# counted, so a chain that inverts its data shows up.
proc driver_of {net} {
  global drivers
  if {![info exists drivers($net)]} {
    set drivers($net) NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set drivers($net) $iterm
        break
      }
    }
  }
  return $drivers($net)
}
proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}
proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] || [string match sg13g2_inv_* $master]}]
}

# Every pin that a net reaches through repeaters, as {iterm inversions}.
proc loads_through {net {inversions 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      set out [[output_of $inst] getNet]
      if {$out eq "NULL"} continue
      set step [string match {sg13g2_inv_*} [[$inst getMaster] getName]]
      lappend found {*}[loads_through $out [expr {$inversions + $step}]]
    } else {
      lappend found [list $iterm $inversions]
    }
  }
  return $found
}

# The pad or cell that drives a net, through repeaters.
proc source_of {net} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return [$net getName] }
    set inst [$driver getInst]
    if {![is_repeater $inst]} { return [$inst getName] }
    set net [[$inst findITerm A] getNet]
  }
  return unconnected
}

# Output pads that a net reaches through repeaters and at most depth other cells, such as the boundary-scan multiplexer.
proc pads_reached {net depth} {
  set pads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match u_pad_* [$inst getName]]} {
      lappend pads [$inst getName]
    } elseif {[is_repeater $inst]} {
      lappend pads {*}[pads_reached [[output_of $inst] getNet] $depth]
    } elseif {$depth > 0 && ![[$inst getMaster] isBlock] && [output_of $inst] ne "NULL" && [[output_of $inst] getNet] ne "NULL"} {
      lappend pads {*}[pads_reached [[output_of $inst] getNet] [expr {$depth - 1}]]
    }
  }
  return $pads
}

# Clock pad and edge of a clock pin, through the tree and any clock gate.
proc clock_root {iterm} {
  set inverted 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return [list [$net getName] $inverted] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^u_pad_(.*)$} [$inst getName] -> signal]} { return [list $signal $inverted] }
    switch -glob $master {
      sg13g2_inv_* { set inverted [expr {!$inverted}]; set net [[$inst findITerm A] getNet] }
      sg13g2_buf_* - sg13g2_dlygate* { set net [[$inst findITerm A] getNet] }
      sg13g2_*lgcp_* { set net [[$inst findITerm CLK] getNet] }
      default { return [list [$inst getName] $inverted] }
    }
  }
  return [list unclocked $inverted]
}

# SCAN CELLS AND TEST PORTS
set scan_cells {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { lappend scan_cells $inst }
}
set scan_enable [$block findInst u_core.u_scan_port.u_scan_en]
if {$scan_enable eq "NULL"} {
  puts "FAIL  no scan enable gate u_core.u_scan_port.u_scan_en"
  exit 1
}
set test_mode_net [[[$block findInst u_pad_test_mode] findITerm p2c] getNet]
set host_de_net [[[$block findInst u_pad_host_de] findITerm p2c] getNet]

# SCAN ENABLE
# The falling-edge registers take a copy of the gate, u_scan_en_fall, which the clock tree stage adds.
set enable_gates [list $scan_enable]
set fall_gate [$block findInst u_core.u_scan_port.u_scan_en_fall]
if {$fall_gate ne "NULL"} { lappend enable_gates $fall_gate }
set enabled {}
foreach gate $enable_gates {
  set enable_inputs [lsort [list [source_of [[$gate findITerm A] getNet]] [source_of [[$gate findITerm B] getNet]]]]
  if {$enable_inputs ne [lsort {u_pad_host_de u_pad_test_mode}]} {
    fail "scan_en gate [$gate getName] is formed from $enable_inputs, not from the host_de and test_mode pads"
  }
  foreach load [loads_through [[$gate findITerm X] getNet]] {
    lassign $load iterm inversions
    if {[[$iterm getMTerm] getName] eq "SCE" && $inversions == 0} { lappend enabled [[$iterm getInst] getName] }
  }
}
set enabled [lsort -unique $enabled]
foreach inst $scan_cells {
  if {[lsearch -sorted $enabled [$inst getName]] < 0} { fail "[$inst getName] takes SCE from [source_of [[$inst findITerm SCE] getNet]], not scan_en" }
}

# CHAINS
# Each chain is followed from its host_data pad through SCD pins and lockup latches to the A1 pin of
# the scan-out mux that feeds its panel_data pad.
set on_chain [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set mux [$block findInst "u_core.u_scan_port.g_chain\\\[$chain\\\].u_mux"]
  set net [[[$block findInst u_pad_host_data_$chain] findITerm p2c] getNet]
  set inversions 0
  set previous NULL
  set entries {}
  set length 0
  set lockups 0
  set ended 0
  while {!$ended} {
    set next {}
    foreach load [loads_through $net] {
      lassign $load iterm step
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {($pin eq "SCD" && [string match sg13g2_sdf* $master]) || ($pin eq "D" && [string match sg13g2_dllrq* $master]) || \
          ($pin eq "A1" && [string match u_core.u_scan_port.g_chain* [$inst getName]])} {
        lappend next [list $iterm $step]
      }
    }
    if {[llength $next] != 1} {
      fail "chain $chain: [$net getName] after [expr {$previous eq "NULL" ? "the scan input" : [$previous getName]}] reaches [llength $next] scan pins"
      break
    }
    lassign [lindex $next 0] iterm step
    incr inversions $step
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match u_core.u_scan_port.g_chain* [$inst getName]]} {
      if {$inst ne $mux} { fail "chain $chain ends on [$inst getName]" }
      set ended 1
      break
    }
    if {[dict exists $on_chain [$inst getName]]} {
      fail "chain $chain meets [$inst getName] again, already on chain [dict get $on_chain [$inst getName]]"
      break
    }
    dict set on_chain [$inst getName] $chain
    if {[string match sg13g2_dllrq* $master]} {
      lassign [clock_root [$inst findITerm GATE_N]] root inverted
      lappend entries [list lockup $inst $root [expr {$inverted ? "high" : "low"}] $master]
      incr lockups
      set net [[$inst findITerm Q] getNet]
    } else {
      lassign [clock_root [$inst findITerm CLK]] root inverted
      lappend entries [list cell $inst $root [expr {$inverted ? "fall" : "rise"}] $master]
      incr length
      set net [[$inst findITerm Q] getNet]
    }
    set previous $inst
    if {$net eq "NULL"} {
      fail "chain $chain: [$inst getName] has no output net"
      break
    }
  }
  if {$inversions % 2} { fail "chain $chain inverts its data" }
  set chain_entries($chain) $entries
  set chain_length($chain) $length
  set chain_lockups($chain) $lockups

  set pads [lsort -unique [pads_reached [[$mux findITerm X] getNet] 3]]
  if {$pads ne "u_pad_panel_data_$chain"} { fail "scan-out mux $chain reaches the pads {$pads}, not u_pad_panel_data_$chain" }
  if {[source_of [[$mux findITerm S] getNet]] ne "u_pad_test_mode"} { fail "scan-out mux $chain is not selected by test_mode" }
}

# CHAIN RULES
# Falling-edge cells only at the head, and a lockup latch wherever a chain changes clock, opening on
# the launching cell's inactive phase.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set seen_rise 0
  set last_cell {}
  set latch {}
  foreach entry $chain_entries($chain) {
    lassign $entry kind inst root edge
    if {$kind eq "lockup"} {
      set latch [list $root $edge]
      continue
    }
    if {$root ni {core_clk host_pclk}} { fail "chain $chain: [$inst getName] is clocked from $root" }
    if {$edge eq "rise"} { set seen_rise 1 }
    if {$edge eq "fall" && $seen_rise} { fail "chain $chain: falling-edge cell [$inst getName] follows a rising-edge cell" }
    if {$last_cell ne {}} {
      lassign $last_cell last_root last_edge
      if {$last_root ne $root && $latch eq {}} { fail "chain $chain: no lockup latch between $last_root and $root before [$inst getName]" }
      set open_phase [expr {$last_edge eq "rise" ? "low" : "high"}]
      if {$latch ne {} && $latch ne [list $last_root $open_phase]} { fail "chain $chain: lockup latch before [$inst getName] opens with [join $latch], not with $last_root $open_phase" }
      if {$latch ne {} && $last_root eq $root} { fail "chain $chain: lockup latch inside the $root domain before [$inst getName]" }
    }
    set last_cell [list $root $edge]
    set latch {}
  }
}

# SHIFT CYCLES
# The tester launches on the rising edge and strobes before the next one. A step between cells of
# opposite edges takes half a cycle, so a chain with a falling-edge head shifts in one cycle less
# than it has cells.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set edges [list rise]
  foreach entry $chain_entries($chain) {
    lassign $entry kind inst root edge
    if {$kind eq "cell"} { lappend edges $edge }
  }
  lappend edges rise
  set changes 0
  for {set index 1} {$index < [llength $edges]} {incr index} {
    if {[lindex $edges $index] ne [lindex $edges [expr {$index - 1}]]} { incr changes }
  }
  set chain_cells($chain) $chain_length($chain)
  set chain_length($chain) [expr {$chain_length($chain) - $changes / 2}]
}
set off_chain [lmap inst $scan_cells {expr {[dict exists $on_chain [$inst getName]] ? [continue] : [$inst getName]}}]
if {[llength $off_chain] > 0} { fail "[llength $off_chain] scan cells are on no chain, among them [lrange $off_chain 0 4]" }
set lengths [lmap chain [lsort -integer [array names chain_length]] {set chain_length($chain)}]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$longest - $shortest > 0.02 * $longest} { fail "chain lengths $shortest to $longest cycles differ by more than 2%" }

# SCAN CHAIN DEFINITION
file mkdir $out_dir
set file [open $out_dir/scan_chains.txt w]
puts $file "# Generated by scripts/write_scan_deliverables.tcl from the final database; do not edit"
puts $file "# fbc_chip scan chains"
puts $file "# Shift order from scan_in: position, cell, active edge, clock. Lockup latches have no position."
puts $file "# A bit launched on scan_in in shift cycle k is strobed on scan_out in cycle k + length."
puts $file "# Cell sizes are left out, because the repairs after stitching may change them."
for {set chain 0} {$chain < $chain_count} {incr chain} {
  puts $file ""
  puts $file "chain $chain scan_in host_data\[$chain\] scan_out panel_data\[$chain\] length $chain_length($chain) cycles cells $chain_cells($chain) lockups $chain_lockups($chain)"
  set position 0
  foreach entry $chain_entries($chain) {
    lassign $entry kind inst root edge master
    if {$kind eq "lockup"} {
      puts $file [format "  %5s %s %s lockup, open while %s is %s" - [$inst getName] $master $root $edge]
    } else {
      incr position
      puts $file [format "  %5d %s %s %s" $position [$inst getName] $edge $root]
    }
  }
}
close $file

# TEST-MODE PIN MAP
set file [open $out_dir/test_pin_map.txt w]
puts $file "# Generated by scripts/write_scan_deliverables.tcl from the final database; do not edit"
puts $file "# fbc_chip test-mode pin map, with test_mode high"
puts $file [format "%-16s %-4s %-12s %s" pad dir signal use]
puts $file [format "%-16s %-4s %-12s %s" test_mode in test_mode "held high in shift and capture"]
puts $file [format "%-16s %-4s %-12s %s" host_de in scan_en "high to shift, low to capture"]
puts $file [format "%-16s %-4s %-12s %s" core_clk in core_clk "shift 40 ns, capture 20 ns, in phase with host_pclk"]
puts $file [format "%-16s %-4s %-12s %s" host_pclk in host_pclk "shift 40 ns, capture 20 ns, in phase with core_clk"]
puts $file [format "%-16s %-4s %-12s %s" rst_n in rst_n "reset of both domains, not synchronized"]
puts $file [format "%-16s %-4s %-12s %s" jtag_trst_n in jtag_trst_n "held low, so that EXTEST cannot take the panel pads"]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  puts $file [format "%-16s %-4s %-12s %s" host_data\[$chain\] in scan_in\[$chain\] "chain $chain, $chain_length($chain) cycles"]
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  puts $file [format "%-16s %-4s %-12s %s" panel_data\[$chain\] out scan_out\[$chain\] "chain $chain, $chain_length($chain) cycles"]
}
close $file

set lockup_total [tcl::mathop::+ {*}[lmap chain [array names chain_lockups] {set chain_lockups($chain)}]]
puts "scan cells [llength $scan_cells] on $chain_count chains, lengths $shortest to $longest cycles, $lockup_total lockup latches"
puts "wrote $out_dir/scan_chains.txt and $out_dir/test_pin_map.txt from $odb"
if {$failures > 0} {
  puts "scan deliverables: $failures checks failed"
  exit 1
}
puts "scan deliverables: pass"
