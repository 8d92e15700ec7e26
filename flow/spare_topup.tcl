source flow/setup.tcl
set ::clock_tree_built 1
load_stage $build_dir/route/7_eco.odb constraints/flow.sdc {slow fast}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set drc_file $build_dir/route/7_spares_drc.rpt
file delete -force $drc_file $build_dir/route/7_spares.odb

# SPARE TOP-UP
# The spare groups are planned on the placement (flow/spares.tcl), and the clock tree, the repairs of
# the tree and routing stages and the ECO rounds add cells after it. In run rel23, 20 hold and wire
# buffers that those repairs put at the core's edges stood 273 to 391 um from a spare of some kind,
# against the reach of 270 um (Specification, Floorplan, Spare cells). Further groups of the same mix
# and ties go to a greedy cover of the cells now beyond the reach. Each is planned within 230 um of the
# cells that it covers, as on the placement, which leaves 40 um for the spread of a group and its
# legalization. They are placed with every other cell locked, and the incremental router routes their
# tie nets.
set reach 270.0
set plan_reach [expr {$reach - 40.0}]
set group_mix {
  inv sg13g2_inv_1 2
  nand2 sg13g2_nand2_1 1
  nor2 sg13g2_nor2_1 1
  aoi21 sg13g2_a21oi_1 1
  mux2 sg13g2_mux2_1 1
  xor2 sg13g2_xor2_1 1
  flop sg13g2_dfrbp_1 1
}

proc centre_um {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Places of the spares of each kind, and the highest group number.
set kind_places {}
set last_group 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(\w+?)(?:_\d+)?$} [$inst getName] -> group kind]} continue
  set last_group [expr {max($last_group, [scan $group %d])}]
  if {$kind ne "tie"} { dict lappend kind_places $kind [centre_um $inst] }
}
require {[dict size $kind_places] == 7} "spare kinds found: [dict keys $kind_places]"

# Standard cells beyond the reach of a spare of some kind.
proc nearest {places x y} {
  set best Inf
  foreach place $places {
    set d [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
    if {$d < $best} { set best $d }
  }
  return $best
}
set far {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isCore] || [string match spare_* [$inst getName]] ||
      [regexp {^sg13g2_(fill|decap|antennanp)} $master]} continue
  lassign [centre_um $inst] x y
  set worst 0.0
  dict for {kind places} $kind_places { set worst [expr {max($worst, [nearest $places $x $y])}] }
  if {$worst > $reach} { lappend far [list $x $y [$inst getName] $worst] }
}
puts "FBC spare top-up cells beyond the reach [llength $far]"
foreach cell [lrange [lsort -real -decreasing -index 3 $far] 0 4] {
  puts [format "FBC spare top-up %s at %.1f %.1f um, %.1f um from a spare" [lindex $cell 2] [lindex $cell 0] [lindex $cell 1] [lindex $cell 3]]
}

# Greedy cover: the far cells themselves are the candidate places.
set places {}
set covered [lrepeat [llength $far] 0]
while {[lsearch -exact $covered 0] >= 0} {
  set best -1
  set best_gain 0
  for {set index 0} {$index < [llength $far]} {incr index} {
    lassign [lindex $far $index] x y
    set gain 0
    for {set target 0} {$target < [llength $far]} {incr target} {
      lassign [lindex $far $target] tx ty
      if {![lindex $covered $target] && abs($tx - $x) + abs($ty - $y) <= $plan_reach} { incr gain }
    }
    if {$gain > $best_gain} {
      set best_gain $gain
      set best $index
    }
  }
  require {$best >= 0} "the top-up found no place for the remaining cells"
  lassign [lindex $far $best] x y
  lappend places [list $x $y]
  for {set target 0} {$target < [llength $far]} {incr target} {
    lassign [lindex $far $target] tx ty
    if {abs($tx - $x) + abs($ty - $y) <= $plan_reach} { lset covered $target 1 }
  }
  require {[llength $places] <= 15} "the top-up needs more than 15 groups"
}

# INSERTION
# As on the placement: a group is packed in rows of about 30 um around its place, three tie-low cells
# share its 17 inputs, at most 6 each, and every output is left open.
if {[llength $places] == 0} {
  file copy $build_dir/route/7_eco_drc.rpt $drc_file
  puts "FBC spare top-up groups 0"
  write_db $build_dir/route/7_spares.odb
  exit 0
}
remove_fillers
set snapshot [cell_snapshot]
global_route -start_incremental
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set added {}
set group $last_group
foreach place $places {
  incr group
  lassign $place center_x center_y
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
  set tie 0
  set tied 0
  set tie_net [odb::dbNet_create $block ${prefix}_tie_lo_0]
  foreach entry $placed {
    lassign $entry inst x y
    $inst setLocation [expr {$origin_x + $x}] [expr {$origin_y + $y}]
    $inst setPlacementStatus PLACED
    lappend added $inst
    if {[[$inst getMaster] getName] eq "sg13g2_tielo"} continue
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
  puts [format "FBC spare top-up group %s at %.1f %.1f um" $prefix $center_x $center_y]
}

# KEEP
# Supply pins are joined before dont_touch is set, since global_connect skips dont_touch cells. The
# flip-flops stay free, as on the placement.
global_connect
foreach inst $added {
  if {![string match sg13g2_dfrbp_* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
  if {[string match spare_*_tie_lo_* [$net getName]]} { $net setDoNotTouch 1 }
}

# PLACE AND ROUTE
# Every cell that stood before is locked while the new ones are legalized, and the new tie nets are
# routed. The new spares are then fixed, as on the placement.
set touched [reroute_changes $snapshot $drc_file]
foreach inst $added { $inst setPlacementStatus FIRM }
set failed [catch {check_placement -verbose} message]
require {!$failed} "check_placement: $message"
puts "FBC spare top-up groups [llength $places], cells added [llength $added], cells touched $touched"

# ANTENNAS
# As after an ECO round.
for {set pass 1} {$pass <= 3} {incr pass} {
  if {[check_antennas] == 0} break
  repair_antennas sg13g2_antennanp -ratio_margin [expr {10 * $pass}]
  global_connect
  detailed_route -output_drc $drc_file -verbose 1
}
puts "FBC spare top-up antenna nets [check_antennas]"

# Placed spares kept their place through the top-up.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [lsearch -exact $added $inst] < 0} {
    require {[$inst getPlacementStatus] eq "FIRM"} "[$inst getName] is no longer fixed"
  }
}
write_db $build_dir/route/7_spares.odb
