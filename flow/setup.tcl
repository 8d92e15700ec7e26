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

# Refuse unconstrained endpoints and the other problems that check_setup reports.
proc require_constrained {label} {
  utl::teeStringBegin
  check_setup -verbose
  set messages [utl::teeStringEnd]
  require {![regexp {Warning} $messages]} "check_setup in $label: $messages"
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
  source $platform_dir/setRC.tcl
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
