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

# The SRAM view gives A_DOUT a capacitance limit of 6.4e-14 pF, evidently meant in farads, which
# stops the resizer. The flow reads a run-time copy with 0.064 pF.
proc sram_view {} {
  global platform_dir sram build_dir
  set copy $build_dir/lib/${sram}_slow_1p08V_125C.lib
  if {![file exists $copy]} {
    file mkdir $build_dir/lib
    set source [open $platform_dir/lib/${sram}_slow_1p08V_125C.lib]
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

# Read a stage's database at the slow corner with an SDC, by default the flow's own.
proc load_stage {odb {sdc constraints/flow.sdc}} {
  global platform_dir
  read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty [sram_view]
  read_liberty $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
  read_db $odb
  read_constraints $sdc
  source $platform_dir/setRC.tcl
  if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
    set_routing_layers -signal Metal2-TopMetal2 -clock Metal2-TopMetal1
  }
}
