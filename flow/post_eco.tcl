source flow/setup.tcl
set ::clock_tree_built 1
load_stage $build_dir/route/7_eco.odb constraints/flow.sdc {slow fast}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set drc_file $build_dir/route/7_post_drc.rpt
file delete -force $drc_file $build_dir/route/7_post.odb
remove_fillers
set snapshot [cell_snapshot]
global_route -start_incremental
set added {}

# CLOCK PADS
# A clock input pad that drives the root wire of its tree itself, over its slew or capacitance limit,
# gets a strong buffer beside it, as the tree stage gives core_clk. In run rel23 the jtag_tck pad drove
# 1.45 mm to the root buffer of its tree at the die's centre, at 1.413 ns and 515.8 fF against its
# 511.9 fF limit at the slow corner. The pads are judged on the extraction that the ECO rounds accepted,
# with data slews held to 1 ns as in the rounds.
set handle [open $build_dir/route/eco_rounds.txt]
require {[regexp {on the extraction of (\S+)} [read $handle] -> accepted]} "no accepted extraction in eco_rounds.txt"
close $handle
read_spef -corner slow $build_dir/route/${accepted}_slow.spef
read_spef -corner fast $build_dir/route/${accepted}_fast.spef
set_max_transition 1.0 [current_design]
utl::teeStringBegin
report_check_types -max_slew -max_capacitance -violators
set report [utl::teeStringEnd]
set pad_pins {}
foreach line [split $report "\n"] {
  if {[regexp {^(\S+)/p2c\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pad]} { lappend pad_pins $pad }
}
set pad_buffers 0
foreach pad [lsort -unique $pad_pins] {
  set inst [$block findInst $pad]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "sg13g2_IOPadIn"} continue
  set output [$inst findITerm p2c]
  set net [$output getNet]
  if {[$net getSigType] ne "CLOCK"} continue
  lassign [$output getAvgXY] found x y
  set loads [lmap term [$net getITerms] {expr {[$term isInputSignal] ? [pin_of $term] : [continue]}}]
  insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $loads -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clkbuf_pad_eco -net_name clknet_pad_eco
  set buffer [lindex [lmap term [$net getITerms] {expr {[$term isInputSignal] ? [$term getInst] : [continue]}}] 0]
  [[$buffer findITerm X] getNet] setSigType CLOCK
  lappend added $buffer
  incr pad_buffers
  puts "FBC post-ECO clock pad $pad buffered by [$buffer getName]"
}
puts "FBC post-ECO clock pad buffers $pad_buffers"

# The new buffers are legalized before the spares' reach is measured.
if {$pad_buffers > 0} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] >= 0 || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
}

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
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spares_added {}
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
    lappend spares_added $inst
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
foreach inst $spares_added {
  if {![string match sg13g2_dfrbp_* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
  if {[string match spare_*_tie_lo_* [$net getName]]} { $net setDoNotTouch 1 }
}

# PLACE AND ROUTE
# Every cell that stood before is locked while the new ones are legalized, and the nets of the new
# cells are routed. The new spares are then fixed, as on the placement.
puts "FBC spare top-up groups [llength $places], spare and tie cells added [llength $spares_added]"
if {[llength $added] == 0} {
  file copy $build_dir/route/7_eco_drc.rpt $drc_file
  write_db $build_dir/route/7_post.odb
  exit 0
}
set touched [reroute_changes $snapshot $drc_file]
foreach inst $spares_added { $inst setPlacementStatus FIRM }
set failed [catch {check_placement -verbose} message]
require {!$failed} "check_placement: $message"
puts "FBC post-ECO cells touched $touched"

# ANTENNAS
# As after an ECO round.
for {set pass 1} {$pass <= 3} {incr pass} {
  if {[check_antennas] == 0} break
  repair_antennas sg13g2_antennanp -ratio_margin [expr {10 * $pass}]
  global_connect
  detailed_route -output_drc $drc_file -verbose 1
}
puts "FBC post-ECO antenna nets [check_antennas]"

write_db $build_dir/route/7_post.odb
