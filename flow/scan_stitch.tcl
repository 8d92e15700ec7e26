source flow/setup.tcl
load_stage $build_dir/place/3_gpl.odb
set block [ord::get_db_block]
set chain_count 16

# CLOCK ROOTS
# Each scan cell's clock is traced back through buffers, inverters and clock gates to its pad, counting
# inversions, so a rising-edge cell on an inverted clock shows as a falling-edge one.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}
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

# SCAN CELLS
set cells {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  lassign [clock_root [$inst findITerm CLK]] root inverted
  set domain($inst) $root
  set falling($inst) $inverted
  lappend cells $inst
}
set domains [lsort -unique [lmap inst $cells {set domain($inst)}]]
puts "FBC scan cells [llength $cells] in clock domains $domains"
foreach root $domains {
  require {$root in {core_clk host_pclk}} "scan cells are clocked from $root, which is neither core_clk nor host_pclk"
}

# SYNCHRONIZER FIRST STAGES
# A first stage feeds exactly one flip-flop of its own domain and takes its data from another domain,
# a tie or a pad, or sits in a synchronizer by name. A chain must not end on one.
proc source_inst {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return NULL }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { return $inst }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}
foreach inst $cells {
  set first_stage($inst) 0
  set loads {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} { lappend loads $iterm }
  }
  if {[llength $loads] != 1} continue
  set load [lindex $loads 0]
  set next [$load getInst]
  if {[[$load getMTerm] getName] ne "D" || ![info exists domain($next)] || $domain($next) ne $domain($inst)} continue
  set source [source_inst [$inst findITerm D]]
  set foreign 0
  if {$source ne "NULL"} {
    set source_master [[$source getMaster] getName]
    if {[string match sg13g2_tie* $source_master] || [[$source getMaster] isPad]} {
      set foreign 1
    } elseif {[string match sg13g2_*df* $source_master]} {
      set foreign [expr {[lindex [clock_root [$source findITerm CLK]] 0] ne $domain($inst)}]
    }
  }
  set named [string match -nocase *sync* [$inst getName]]
  if {$foreign || $named} { set first_stage($inst) 1 }
}

puts "FBC synchronizer first stages [llength [lmap inst $cells {if {$first_stage($inst)} {set inst} else continue}]]"

# PLACEMENT ORDER
# Cells are ordered along a Hilbert curve over the core, so consecutive cells are near neighbours and a
# run of them covers a compact region.
set core [$block getCoreArea]
set curve_bits 10
set side [expr {1 << $curve_bits}]
proc hilbert_index {x y side} {
  set index 0
  for {set step [expr {$side / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    set index [expr {$index + $step * $step * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}
proc curve_key {inst} {
  global core side
  set box [$inst getBBox]
  set x [expr {int((([$box xMin] + [$box xMax]) / 2 - [$core xMin]) * ($side - 1) / double([$core dx]))}]
  set y [expr {int((([$box yMin] + [$box yMax]) / 2 - [$core yMin]) * ($side - 1) / double([$core dy]))}]
  return [hilbert_index [expr {max(0, min($side - 1, $x))}] [expr {max(0, min($side - 1, $y))}] $side]
}
proc placement_order {insts} {
  set keyed [lmap inst $insts {list [curve_key $inst] $inst}]
  return [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
}

# CHAINS
# Falling-edge cells (the macro-input launch registers) take the head of the chains, because a
# rising-to-falling step loses a bit in shift. host_pclk cells fill the last chains and the tail of one
# shared chain, behind at least one rising core_clk cell, so a chain changes domain at most once and
# only between rising-edge cells. Lengths differ by one cell at most.
set head_cells {}
set core_cells {}
set host_cells {}
foreach inst $cells {
  if {$falling($inst)} {
    require {$domain($inst) eq "core_clk"} "[$inst getName] is a falling-edge cell on $domain($inst)"
    lappend head_cells $inst
  } elseif {$domain($inst) eq "core_clk"} {
    lappend core_cells $inst
  } else {
    lappend host_cells $inst
  }
}
set head_cells [placement_order $head_cells]
set core_cells [placement_order $core_cells]
set host_cells [placement_order $host_cells]
set total [llength $cells]

set host_left [llength $host_cells]
set capacity_sum 0
for {set chain [expr {$chain_count - 1}]} {$chain >= 0} {incr chain -1} {
  set chain_size($chain) [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
  set host_share($chain) [expr {min($host_left, $chain_size($chain))}]
  incr host_left -$host_share($chain)
  set capacity($chain) [expr {$chain_size($chain) - $host_share($chain) - ($host_share($chain) > 0)}]
  set capacity($chain) [expr {max(0, $capacity($chain))}]
  incr capacity_sum $capacity($chain)
}
set heads_left [llength $head_cells]
require {$heads_left <= $capacity_sum} "$heads_left falling-edge cells do not fit the chains' heads"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set head_share($chain) [expr {$capacity_sum ? [llength $head_cells] * $capacity($chain) / $capacity_sum : 0}]
  incr heads_left -$head_share($chain)
}
for {set chain 0} {$heads_left > 0} {set chain [expr {($chain + 1) % $chain_count}]} {
  if {$head_share($chain) < $capacity($chain)} {
    incr head_share($chain)
    incr heads_left -1
  }
}

set head_start 0
set core_start 0
set host_end [llength $host_cells]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set core_share [expr {$chain_size($chain) - $host_share($chain) - $head_share($chain)}]
  set members [lrange $head_cells $head_start [expr {$head_start + $head_share($chain) - 1}]]
  lappend members {*}[lrange $core_cells $core_start [expr {$core_start + $core_share - 1}]]
  incr head_start $head_share($chain)
  incr core_start $core_share
  set chain_cells($chain) $members
}
for {set chain [expr {$chain_count - 1}]} {$chain >= 0} {incr chain -1} {
  set host_start [expr {$host_end - $host_share($chain)}]
  lappend chain_cells($chain) {*}[lrange $host_cells $host_start [expr {$host_end - 1}]]
  set host_end $host_start
}
require {$head_start == [llength $head_cells] && $core_start == [llength $core_cells] && $host_end == 0} \
  "the chains do not hold every scan cell exactly once"

# A synchronizer's first stage moves off the end of a chain, within its own domain.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members $chain_cells($chain)
  set last [expr {[llength $members] - 1}]
  set end_cell [lindex $members $last]
  for {set index $last} {$index > 0} {incr index -1} {
    set candidate [lindex $members $index]
    if {!$first_stage($candidate) && !$falling($candidate) && $domain($candidate) eq $domain($end_cell)} break
  }
  if {$index != $last && $index > 0} {
    set moved [lindex $members $index]
    set members [linsert [lreplace $members $index $index] end $moved]
  }
  require {!$first_stage([lindex $members end])} "chain $chain ends on a synchronizer's first stage"
  set chain_cells($chain) $members
}

# SCAN PORTS
# Chain i takes its scan input from the host_data[i] pad and ends on A1 of scan-out mux i, which is
# the mux that drives the panel_data[i] pad. The tie that held A1 low goes.
proc pad_for_output {iterm depth} {
  set net [$iterm getNet]
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    if {[regexp {^u_pad_panel_data_(\d+)$} [$inst getName] -> bit]} { return $bit }
    if {$depth > 0 && ![[$inst getMaster] isBlock]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          set bit [pad_for_output $output [expr {$depth - 1}]]
          if {$bit ne ""} { return $bit }
        }
      }
    }
  }
  return ""
}
foreach inst [$block getInsts] {
  if {![string match u_core.u_scan_port.* [$inst getName]]} continue
  switch -glob [[$inst getMaster] getName] {
    sg13g2_and2_* { set scan_enable [[$inst findITerm X] getNet] }
    sg13g2_mux2_* {
      set bit [pad_for_output [$inst findITerm X] 3]
      require {$bit ne ""} "scan-out mux [$inst getName] reaches no panel_data pad"
      set scan_out($bit) $inst
    }
  }
}
require {[array size scan_out] == $chain_count} "found [array size scan_out] scan-out muxes, not $chain_count"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set pad [$block findInst u_pad_host_data_$chain]
  require {$pad ne "NULL"} "no pad u_pad_host_data_$chain for scan input $chain"
  set scan_in($chain) [[$pad findITerm p2c] getNet]
}

# STITCHING
# A lockup latch (sg13g2_dllrq_1, reset tied off) is transparent while the launching clock is low, so a
# chain that passes between host_pclk and core_clk holds each bit for half a cycle more.
set tie_high [[ord::get_db] findMaster sg13g2_tiehi]
set lockup_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set lockup_count 0
set report [open $build_dir/place/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous_net $scan_in($chain)
  set previous_inst NULL
  set lockups 0
  set order {}
  foreach inst $chain_cells($chain) {
    if {$previous_inst ne "NULL" && $domain($previous_inst) ne $domain($inst)} {
      set name [format "scan_lockup_%d_%d" $chain $lockups]
      set latch [odb::dbInst_create $block $lockup_master $name]
      set tie [odb::dbInst_create $block $tie_high ${name}_tie]
      set tie_net [odb::dbNet_create $block ${name}_reset]
      set latch_net [odb::dbNet_create $block ${name}_q]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_net
      set location [$previous_inst getLocation]
      foreach new [list $latch $tie] {
        $new setLocation [lindex $location 0] [lindex $location 1]
        $new setPlacementStatus PLACED
      }
      lappend order "$name lockup $domain($previous_inst)->$domain($inst)"
      set previous_net $latch_net
      incr lockups
      incr lockup_count
    }
    [$inst findITerm SCD] disconnect
    [$inst findITerm SCD] connect $previous_net
    [$inst findITerm SCE] disconnect
    [$inst findITerm SCE] connect $scan_enable
    lappend order "[$inst getName] [expr {$falling($inst) ? "fall" : "rise"}] $domain($inst)"
    set previous_net [[$inst findITerm Q] getNet]
    set previous_inst $inst
  }
  set a1 [$scan_out($chain) findITerm A1]
  set tie_net [$a1 getNet]
  $a1 disconnect
  $a1 connect $previous_net
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[string match sg13g2_tielo [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
  # A falling-edge cell passes its bit to the next rising-edge cell within the same cycle, so each
  # step from a falling to a rising cell takes one shift cycle off the cell count.
  set cell_count [llength $chain_cells($chain)]
  set length $cell_count
  set previous_edge ""
  foreach entry $order {
    set edge [lindex [split $entry " "] end-1]
    if {$edge eq "lockup"} continue
    if {$previous_edge eq "fall" && $edge eq "rise"} { incr length -1 }
    set previous_edge $edge
  }
  set chain_length($chain) $length
  puts $report "chain $chain scan_in host_data\[$chain\] scan_out panel_data\[$chain\] length $length cycles cells $cell_count lockups $lockups"
  foreach entry $order { puts $report "  $entry" }
}
close $report

# BALANCE
set lengths [lmap chain [lsort -integer [array names chain_length]] {set chain_length($chain)}]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts "FBC chains $chain_count, lengths $shortest to $longest cycles, $lockup_count lockup latches"
require {($longest - $shortest) <= 0.02 * $longest} "chain lengths $shortest to $longest differ by more than 2%"

write_db $build_dir/place/3_scan.odb
