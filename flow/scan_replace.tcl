source flow/setup.tcl
load_stage $build_dir/floorplan/2_floorplan.odb
set block [ord::get_db_block]

# TEST ACCESS
# The TAP and its boundary-scan register are the test access itself and stay off the chains, so their
# flip-flops keep their plain cells.
set tap_cells {}
foreach inst [$block getInsts] {
  if {[string match u_core.u_tap.* [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend tap_cells $inst
  }
}

# SCAN CELLS
# Replacement runs before the power grid, since scan_replace stops on IHP once the grid exists.
scan_replace
foreach inst $tap_cells { $inst setDoNotTouch 0 }

# SCAN ENABLE
# Every scan cell takes scan_en from the scan port's AND gate now, and holds its own output on its
# scan input until the chains are stitched after placement.
set scan_enable NULL
foreach inst [$block getInsts] {
  if {[string match u_core.u_scan_port.* [$inst getName]] && [string match sg13g2_and2_* [[$inst getMaster] getName]]} {
    set scan_enable [[$inst findITerm X] getNet]
  }
}
require {$scan_enable ne "NULL"} "no scan_en gate (sg13g2_and2_1) in u_core.u_scan_port"
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  [$inst findITerm SCE] connect $scan_enable
  [$inst findITerm SCD] connect [[$inst findITerm Q] getNet]
}

# CHECK
set plain 0
set scan 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} { incr scan }
  if {[string match sg13g2_df* $master] && ![string match u_core.u_tap.* [$inst getName]]} { incr plain }
}
puts "FBC scan flip-flops $scan, plain flip-flops outside the TAP $plain"
require {$plain == 0} "$plain flip-flops outside the TAP have no scan cell"

write_db $build_dir/floorplan/2_scan.odb
