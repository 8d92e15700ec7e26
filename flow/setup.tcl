set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set build_dir $::env(FBC_BUILD)
set_thread_count $::env(NUM_CORES)

# Stop the run with a message when a check fails.
proc require {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    puts "FBC-ERROR $message"
    exit 1
  }
}

# The SRAM views give A_DOUT a capacitance limit of 6.4e-14 pF, evidently meant in farads, which
# stops the resizer. The flow reads run-time copies with 0.064 pF.
proc sram_view {{corner slow_1p08V_125C}} {
  global platform_dir sram build_dir
  set copy $build_dir/lib/${sram}_${corner}.lib
  if {![file exists $copy]} {
    file mkdir $build_dir/lib
    set source [open $platform_dir/lib/${sram}_${corner}.lib]
    set text [read $source]
    close $source
    set count [regsub -all {max_capacitance\s*:\s*"6.4e-14"} $text {max_capacitance : "0.064"} text]
    require {$count == 1} "the $sram view no longer has the A_DOUT limit that the flow corrects"
    set target [open $copy w]
    puts -nonewline $target $text
    close $target
  }
  return $copy
}

# Liberty views of each corner: cells, SRAM and pads.
proc corner_views {corner} {
  global platform_dir
  switch $corner {
    slow {
      return [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib [sram_view slow_1p08V_125C] \
        $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
    }
    fast {
      return [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib [sram_view fast_1p32V_m55C] \
        $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
    }
    typ {
      return [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib [sram_view typ_1p20V_25C] \
        $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
    }
    default {
      require 0 "no Liberty views for the corner $corner"
    }
  }
}

# Read an SDC and refuse one that names an object that does not exist.
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  set unmatched [regexp -all -line -inline {^.*(?:not found|matched nothing|no matches).*$} $messages]
  require {[llength $unmatched] == 0} "$sdc names objects that do not exist: $unmatched"
}

# Refuse unconstrained endpoints and the other problems that check_setup reports. The spare
# flip-flops have their clock pins tied low, so a list of unclocked pins that holds those and nothing
# else is taken.
proc require_constrained {label} {
  utl::teeStringBegin
  check_setup -verbose
  set messages [utl::teeStringEnd]
  set blocks [regexp -all -inline {Warning:[^\n]*(?:\n[ \t]+[^\n]*)*} $messages]
  require {[regexp -all {Warning} $messages] == [llength $blocks]} "check_setup in $label, unread: $messages"
  set kept {}
  foreach block $blocks {
    set pins [lrange [split $block "\n"] 1 end]
    if {[regexp {unclocked register/latch pins} $block] && [llength $pins] > 0 &&
        [llength [lsearch -all -inline -not -regexp $pins {^\s+spare_\d+_flop_\d+/CLK$}]] == 0} continue
    lappend kept $block
  }
  require {[llength $kept] == 0} "check_setup in $label: [join $kept \n]"
}

# RC CORNERS
# Sign-off extracts with the kit's rules and scales capacitance by 1.12 at the slow corner and 0.88 at
# the fast one, with resistance as extracted. The estimates take layer values fitted to that extraction
# on a routed build of this design (flow/layer_rc.tcl, written by scripts/fit_layer_rc.py) with the same
# factors, so that the repairs see sign-off's loads. The platform's values read Metal5 at half the
# extracted capacitance and Metal2 at five times its resistance, and the repairs left macro input nets
# on Metal5 over their slew limit (run release-1.0).
set rc_scale {slow 1.12 typ 1.0 fast 0.88}

proc set_rc_corners {corners} {
  global rc_scale
  set handle [open flow/layer_rc.tcl]
  set lines [split [read $handle] "\n"]
  close $handle
  foreach corner $corners {
    set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach line $lines {
      if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command arguments]} continue
      set index [lsearch -exact $arguments -capacitance]
      if {$index >= 0} {
        lset arguments [incr index] [expr {[lindex $arguments $index] * [dict get $rc_scale $corner]}]
      }
      $command {*}$scope {*}$arguments
    }
  }
}

# Scale an extracted SPEF to a corner by its capacitance unit, as sign-off does.
proc scale_spef {source target corner} {
  global rc_scale
  set input [open $source]
  set output [open $target w]
  set scaled 0
  while {[gets $input line] >= 0} {
    if {!$scaled && [regexp {^\*C_UNIT 1 PF} $line]} {
      set line "*C_UNIT [dict get $rc_scale $corner] PF"
      set scaled 1
    }
    puts $output $line
  }
  close $input
  close $output
  require {$scaled} "$source has no capacitance unit of 1 PF to scale"
}

# Read a stage's database with an SDC, by default the flow's own, at the slow corner or at each of
# the corners given.
proc load_stage {odb {sdc constraints/flow.sdc} {corners slow}} {
  global platform_dir
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach view [corner_views $corner] { read_liberty -corner $corner $view }
    }
  } else {
    foreach view [corner_views $corners] { read_liberty $view }
  }
  read_db $odb
  read_constraints $sdc
  set_rc_corners $corners
  if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
    set_routing_layers -signal Metal2-TopMetal2 -clock Metal2-TopMetal1
  }
}

# Print setup WNS, TNS and hold WNS of each corner on one FBC line.
proc report_corner_slacks {stage corners} {
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    puts [format "FBC %s %s WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $stage $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
}

# Registers that the pads named by PATTERN reach through buffers and delay cells.
proc pad_registers {pattern} {
  set found {}
  foreach pad [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$pad getName]]} continue
    set nets [list [[$pad findITerm p2c] getNet]]
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*df* $master]} {
          lappend found [$inst getName]
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
          lappend nets [[$inst findITerm X] getNet]
        }
      }
    }
  }
  return [lsort -unique $found]
}

# CLUSTERS
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

proc pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc leaf_groups {iterms size} {
  set sorted [lsort -command {apply {{a b} {
    lassign [[$a getInst] getLocation] ax ay
    lassign [[$b getInst] getLocation] bx by
    expr {($ax + $ay) - ($bx + $by)}
  }}} $iterms]
  set groups {}
  while {[llength $sorted] > 0} {
    set seed [lindex $sorted 0]
    lassign [[$seed getInst] getLocation] seed_x seed_y
    set by_distance [lsort -real -index 0 [lmap iterm $sorted {
      lassign [[$iterm getInst] getLocation] x y
      list [expr {abs($x - $seed_x) + abs($y - $seed_y)}] $iterm
    }]]
    set group [lmap entry [lrange $by_distance 0 [expr {$size - 1}]] {lindex $entry 1}]
    lappend groups $group
    set sorted [lmap iterm $sorted {expr {$iterm in $group ? [continue] : $iterm}}]
  }
  return $groups
}

# Groups of at most SIZE iterms by recursive bisection: the set is split at the median of its wider
# side until each part holds SIZE or fewer, so that every group is compact. Used for clock branches,
# where the greedy nearest-first groups of leaf_groups left a last group 600 um across and the branch's
# registers 1.2 ns apart once routed (trial c2).
# With MAX_EXTENT (um), a group whose box is wider or taller than that is split further: one host
# capture register 245 um from the rest of its leaf group took 191.89 ps of clock slew at the typical
# corner against 150 ps (run rel13).
proc bisect_groups {iterms size {max_extent Inf}} {
  if {[llength $iterms] <= 1} { return [list $iterms] }
  set xs [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 1}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set extent [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {[llength $iterms] <= $size && $extent <= $max_extent} { return [list $iterms] }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index 0 [lmap iterm $iterms {list [lindex [[$iterm getInst] getLocation] $axis] $iterm}]]
  # The split keeps the number of groups as small as the size allows.
  set groups [expr {int(ceil([llength $iterms] / double($size)))}]
  if {$groups > 1} {
    set half [expr {int(ceil($groups / 2.0)) * $size}]
    set half [expr {min($half, [llength $iterms] - 1)}]
  } else {
    # A group small enough but too wide is cut at its widest gap along the wider side.
    set half 1
    set widest -1
    for {set index 1} {$index < [llength $sorted]} {incr index} {
      set gap [expr {[lindex $sorted $index 0] - [lindex $sorted [expr {$index - 1}] 0]}]
      if {$gap > $widest} {
        set widest $gap
        set half $index
      }
    }
  }
  set first [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 1}]
  set second [lmap entry [lrange $sorted $half end] {lindex $entry 1}]
  return [concat [bisect_groups $first $size $max_extent] [bisect_groups $second $size $max_extent]]
}

proc centroid {iterms} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  return [list [expr {$x / [llength $iterms] / $dbu}] [expr {$y / [llength $iterms] / $dbu}]]
}

# ECO ROUNDS
# Each cell's location, master and the nets on its pins by name, taken before a round's repairs. The
# nets are kept because a pin swap changes them and nothing else.
proc cell_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [cell_state $inst]
  }
  return $snapshot
}

proc cell_state {inst} {
  return [list [$inst getLocation] [[$inst getMaster] getName] \
    [lmap iterm [$inst getITerms] {expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}}]]
}

# After a round's repairs, with the incremental global route started before them. Cells that the
# repairs left as they were are locked while the new and resized ones are legalized, so that their nets
# keep their wires (unlocked, the legalizer moved 888 cells in close-1's ECO, and 175 locked). The nets
# of each cell that was added, resized, moved or had its pins swapped lose their wires, and the
# incremental global route and the detailed router connect them again. Returns the number of cells
# touched.
proc reroute_changes {snapshot drc_file} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $snapshot $name] || [lindex [dict get $snapshot $name] 1] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set touched 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $snapshot $name] && [dict get $snapshot $name] eq [cell_state $inst]} continue
    incr touched
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_file -verbose 1
  return $touched
}
