source flow/setup.tcl
load_stage $build_dir/place/3_dpl.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# GROUP MIX
# Kind, cell and count of one spare group (Specification, Floorplan, Spare cells). Every input of a
# group is tied to one of the group's tie-low cells, and every output is left open.
set group_mix {
  inv sg13g2_inv_1 2
  nand2 sg13g2_nand2_1 1
  nor2 sg13g2_nor2_1 1
  aoi21 sg13g2_a21oi_1 1
  mux2 sg13g2_mux2_1 1
  xor2 sg13g2_xor2_1 1
  flop sg13g2_dfrbp_1 1
}

# The planner keeps each cell 40 um inside the reach, for the 10 um bins that it counts cells in and
# for the spread of a group after legalization.
set reach 270.0
set plan_reach [expr {$reach - 40.0}]

# CELLS BY BIN
# Standard cells counted in 10 um bins: their number and mean place. Candidate places for a group are
# the cells nearest the mean of each 40 um bin.
set cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore]} continue
  lappend cells $inst
}
proc bin_cells {insts size} {
  global dbu
  set bins [dict create]
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set key [expr {int($x / $size)}],[expr {int($y / $size)}]
    dict lappend bins $key [list $x $y $inst]
  }
  set result {}
  foreach key [lsort [dict keys $bins]] {
    set members [dict get $bins $key]
    set mean_x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / [llength $members]}]
    set mean_y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
    lappend result [list $mean_x $mean_y [llength $members] $members]
  }
  return $result
}

# The cell of INSTS nearest the densest 40 um bin among them, as a place in um.
proc densest_place {insts} {
  set best {}
  set most 0
  foreach bin [bin_cells $insts 40.0] {
    lassign $bin x y count members
    if {$count <= $most} continue
    set most $count
    set nearest {}
    set distance Inf
    foreach member $members {
      lassign $member member_x member_y
      set d [expr {abs($member_x - $x) + abs($member_y - $y)}]
      if {$d < $distance} {
        set distance $d
        set nearest [list $member_x $member_y]
      }
    }
    set best $nearest
  }
  return $best
}

proc unit_cells {pattern} {
  global cells
  return [lmap inst $cells {expr {[string match $pattern [$inst getName]] ? $inst : [continue]}}]
}

proc inside {insts box} {
  lassign $box x0 y0 x1 y1
  global dbu
  return [lmap inst $insts {
    lassign [$inst getLocation] x y
    expr {$x >= $x0 * $dbu && $x <= $x1 * $dbu && $y >= $y0 * $dbu && $y <= $y1 * $dbu ? $inst : [continue]}
  }]
}

# UNIT PLACES
# One group at the densest spot of the encoder, the decoder and the TAP, of the host capture and panel
# output registers, and of the line-buffer and MBIST cells in each channel and each half of the spine.
set places {}
foreach {label pattern} {encoder u_core.u_encoder.* decoder u_core.u_decoder.* tap u_core.u_tap.*} {
  lappend places [list $label [densest_place [unit_cells $pattern]]]
}

set host_registers [lmap name [pad_registers u_pad_host_\[dhv\]*] {$block findInst $name}]
lappend places [list host_port [densest_place $host_registers]]

# The panel pads are driven through the boundary-scan and test-mode gates, so the search goes back up
# to six gates from each pad and keeps the panel transmitter's registers that it meets.
set panel_registers {}
foreach pad [$block getInsts] {
  if {![string match u_pad_panel_* [$pad getName]] || [set input [$pad findITerm c2p]] eq "NULL"} continue
  set nets [list [list [$input getNet] 0]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets entry]
    lassign $entry net depth
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![[$driver getMaster] isCore]} continue
    if {[string match sg13g2_*df* [[$driver getMaster] getName]]} {
      if {[string match u_core.u_panel_tx.* [$driver getName]]} { lappend panel_registers $driver }
      continue
    }
    if {$depth >= 6} continue
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [list [$iterm getNet] [expr {$depth + 1}]] }
    }
  }
}
require {[llength $panel_registers] > 0} "no panel output registers found behind the panel pads"
lappend places [list panel_port [densest_place [lsort -unique $panel_registers]]]

# Channels are the gaps of more than 20 um and less than 150 um between macros of one column, and the
# spine is the gap between the columns, taken over each stack's height.
set macros [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} \
  [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]
set column_edges [lsort -unique -integer [lmap macro $macros {[$macro getBBox] xMin}]]
require {[llength $column_edges] == 2} "expected two macro columns, found [llength $column_edges]"
set regions {}
foreach edge $column_edges {
  set column [lmap macro $macros {expr {[[$macro getBBox] xMin] == $edge ? $macro : [continue]}}]
  for {set index 1} {$index < [llength $column]} {incr index} {
    set lower [[lindex $column [expr {$index - 1}]] getBBox]
    set upper [[lindex $column $index] getBBox]
    set gap [expr {([$upper yMin] - [$lower yMax]) / double($dbu)}]
    if {$gap <= 20.0 || $gap >= 150.0} continue
    lappend regions [list channel [expr {[$lower xMin] / double($dbu)}] [expr {[$lower yMax] / double($dbu)}] \
      [expr {[$lower xMax] / double($dbu)}] [expr {[$upper yMin] / double($dbu)}]]
  }
}
set west [lmap macro $macros {expr {[[$macro getBBox] xMin] == [lindex $column_edges 0] ? $macro : [continue]}}]
set east [lmap macro $macros {expr {[[$macro getBBox] xMin] == [lindex $column_edges 1] ? $macro : [continue]}}]
set spine_x0 [expr {[[[lindex $west 0] getBBox] xMax] / double($dbu)}]
set spine_x1 [expr {[lindex $column_edges 1] / double($dbu)}]
set stack_bottom [expr {[[[lindex $west 0] getBBox] yMin] / double($dbu)}]
set stack_top [expr {[[[lindex $west end] getBBox] yMax] / double($dbu)}]
set middle [expr {($stack_bottom + $stack_top) / 2.0}]
lappend regions [list spine $spine_x0 $stack_bottom $spine_x1 $middle] [list spine $spine_x0 $middle $spine_x1 $stack_top]

set memory_cells [concat [unit_cells u_core.u_line_buffer.*] [unit_cells u_core.u_mbist.*]]
foreach region $regions {
  set found [inside $memory_cells [lrange $region 1 end]]
  if {[llength $found] == 0} continue
  lappend places [list [lindex $region 0] [densest_place $found]]
}

# COVERAGE
# Further groups by greedy cover: each goes to the candidate place that brings the most uncovered
# cells within the planning reach, until every bin is covered.
set targets [bin_cells $cells 10.0]
set candidates {}
foreach bin [bin_cells $cells 40.0] {
  lassign $bin x y
  set nearest {}
  set distance Inf
  foreach member [lindex $bin 3] {
    lassign $member member_x member_y
    set d [expr {abs($member_x - $x) + abs($member_y - $y)}]
    if {$d < $distance} {
      set distance $d
      set nearest [list $member_x $member_y]
    }
  }
  lappend candidates $nearest
}
set weight {}
set covered {}
for {set index 0} {$index < [llength $targets]} {incr index} {
  lappend weight [lindex $targets $index 2]
  lappend covered 0
}

proc covers {place} {
  global targets plan_reach
  lassign $place x y
  set result {}
  set index 0
  foreach target $targets {
    lassign $target target_x target_y
    if {abs($target_x - $x) + abs($target_y - $y) <= $plan_reach} { lappend result $index }
    incr index
  }
  return $result
}

foreach place $places {
  foreach index [covers [lindex $place 1]] { lset covered $index 1 }
}
set reach_lists [lmap candidate $candidates {covers $candidate}]
set unit_groups [llength $places]
while {[lsearch -exact $covered 0] >= 0} {
  set best -1
  set best_gain 0
  for {set index 0} {$index < [llength $candidates]} {incr index} {
    set gain 0
    foreach target [lindex $reach_lists $index] {
      if {![lindex $covered $target]} { incr gain [lindex $weight $target] }
    }
    if {$gain > $best_gain} {
      set best_gain $gain
      set best $index
    }
  }
  require {$best >= 0} "the cover found no place for the remaining cells"
  lappend places [list cover [lindex $candidates $best]]
  foreach target [lindex $reach_lists $best] { lset covered $target 1 }
  require {[llength $places] <= 60} "the cover needs more than 60 groups"
}
puts "FBC spare groups [llength $places]: $unit_groups at units, [expr {[llength $places] - $unit_groups}] for coverage"

# INSERTION
# A group is packed in rows of about 30 um around its place, and detailed placement legalises it with
# the rest of the cells.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set tie_master [[ord::get_db] findMaster sg13g2_tielo]
set spares {}
set group 0
foreach place $places {
  incr group
  lassign $place label location
  lassign $location center_x center_y
  set prefix [format spare_%02d $group]
  set members {}
  foreach {kind cell count} $group_mix {
    for {set index 0} {$index < $count} {incr index} {
      lappend members ${prefix}_${kind}_$index $cell
    }
  }
  for {set index 0} {$index < 3} {incr index} {
    lappend members ${prefix}_tie_$index sg13g2_tielo
  }

  set x 0
  set y 0
  set placed {}
  foreach {name cell} $members {
    set master [[ord::get_db] findMaster $cell]
    require {$master ne "NULL"} "no cell $cell"
    set inst [odb::dbInst_create $block $master $name]
    if {$x > 30 * $dbu} {
      set x 0
      incr y $row_height
    }
    lappend placed [list $inst $x $y]
    incr x [$master getWidth]
  }
  set width [tcl::mathfunc::max {*}[lmap entry $placed {expr {[lindex $entry 1] + [[[lindex $entry 0] getMaster] getWidth]}}]]
  set origin_x [expr {round($center_x * $dbu - $width / 2.0)}]
  set origin_y [expr {round($center_y * $dbu - ($y + $row_height) / 2.0)}]
  # Three tie cells share the 17 inputs, at most 6 each, inside the Liberty fanout limit of 8.
  set tie 0
  set tied 0
  set tie_net [odb::dbNet_create $block ${prefix}_tie_lo_0]
  foreach entry $placed {
    lassign $entry inst x y
    $inst setLocation [expr {$origin_x + $x}] [expr {$origin_y + $y}]
    $inst setPlacementStatus PLACED
    if {[[$inst getMaster] getName] eq "sg13g2_tielo"} continue
    lappend spares $inst
    set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {$tied + [llength $inputs] > 6} {
      incr tie
      set tied 0
      set tie_net [odb::dbNet_create $block ${prefix}_tie_lo_$tie]
    }
    foreach iterm $inputs { $iterm connect $tie_net }
    incr tied [llength $inputs]
  }
  require {$tie == 2} "$prefix: the spare inputs need [expr {$tie + 1}] tie cells, not 3"
  for {set index 0} {$index < 3} {incr index} {
    [[$block findInst ${prefix}_tie_$index] findITerm L_LO] connect [$block findNet ${prefix}_tie_lo_$index]
  }
  puts [format "FBC spare group %s at %.1f %.1f um (%s)" $prefix $center_x $center_y $label]
}

# KEEP
# Supply pins are joined before dont_touch is set, since global_connect skips dont_touch cells. The
# flip-flops stay free, because a dont_touch flip-flop stops the clock tree builder (ODB-0370); no
# repair sizes or removes an unloaded flip-flop.
global_connect
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  if {![string match sg13g2_dfrbp_* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
  if {[string match spare_*_tie_lo_* [$net getName]]} { $net setDoNotTouch 1 }
}
set area 0.0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
puts [format "FBC spare cells %d and tie cells %d, %.0f um2" [llength $spares] [expr {3 * $group}] $area]

# LEGALIZATION
# The spares are legalised with the rest of the cells and then fixed where they stand, so that the
# legalizer of the later stages and the ECO rounds place new cells round them.
detailed_placement
set failed [catch {check_placement -verbose} message]
require {!$failed} "check_placement: $message"
foreach inst $spares {
  $inst setPlacementStatus FIRM
}
foreach inst [$block getInsts] {
  if {[string match spare_*_tie_* [$inst getName]]} { $inst setPlacementStatus FIRM }
}

write_db $build_dir/place/3_place.odb
