source flow/setup.tcl
load_stage $build_dir/synth/1_synth.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ABC BUFFERS
remove_buffers

# CELL AREA
# The projection adds scan replacement and a tie cell for each tied pin to the synthesized cells, and
# 40% for the fanout and slew repair, the clock tree, the hold buffers and the antenna diodes.
proc master_area {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set cell_area 0.0
set flops 0
set tied_pins 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { set macro_area [expr {$macro_area + [master_area $master]}] }
  if {![$master isCore]} continue
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[string match sg13g2_dfrbp* [$master getName]] && ![string match u_core.u_tap.* [$inst getName]]} { incr flops }
  if {[string match sg13g2_tie* [$master getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        incr tied_pins [expr {[llength [[$iterm getNet] getITerms]] - 2}]
      }
    }
  }
}
set db [ord::get_db]
set scan_growth [expr {$flops * ([master_area [$db findMaster sg13g2_sdfrbpq_1]] - [master_area [$db findMaster sg13g2_dfrbpq_1]])}]
set tie_growth [expr {$tied_pins * [master_area [$db findMaster sg13g2_tiehi]]}]
set projected_area [expr {($cell_area + $scan_growth + $tie_growth) * 1.40}]
puts [format "FBC cells %.0f um2, %d flops to scan, %d more tie cells, %.0f um2 after scan, ties, repair and tree" \
  $cell_area $flops $tied_pins $projected_area]

# CORE SIZE
set sram_master [[ord::get_db] findMaster $sram]
set macro_width [expr {double([$sram_master getWidth]) / $dbu}]
set macro_height [expr {double([$sram_master getHeight]) / $dbu}]
set spine 72.0
set io_band_min 25.0
set channel 76.0
set core_by_macro_row [expr {2 * $macro_width + $spine + 2 * $io_band_min}]

# The pad ring holds 22 pads of 80 um a side with at least a 2 um filler between neighbours, between
# two 180 um corners, with 140 um outside them for the bond pads and the seal ring.
set pad_offset 140
set pad_depth 180
set pad_width 80
set pad_gap 2
set pads_per_side 22
set die_by_pads [expr {2 * ($pad_offset + $pad_depth) + $pads_per_side * ($pad_width + $pad_gap)}]

# The core ring (two 10 um TopMetal rings 6 um apart, 6 um from the core) needs 40 um inside the pads.
set ring_clearance 40.0
set core_margin [expr {$pad_offset + $pad_depth + $ring_clearance}]
set core_by_pads [expr {$die_by_pads - 2 * $core_margin}]

# The die holds the routed cells at 56% outside the macros. The outline fixed at RTL freeze, 2,508 um,
# counted the cells after the tree of release-2 (780,517 um2). The routed cells of rel25, spares
# included, came to 759,325 um2, which is 58.1% in the die of 2,484 um. 56% of them gives 2,497 um,
# built as 2,500 um for the cells of the repaired panel start (the specification's "Die outline"). The macro row and the pad ring must fit inside it.
set die_side 2500
set core_side [expr {$die_side - 2 * $core_margin}]
require {$core_side >= $core_by_macro_row} "the macro row needs a core of $core_by_macro_row um"
require {$die_side >= $die_by_pads} "the pad ring needs a die of $die_by_pads um"
set projected_utilization [expr {$projected_area / ($core_side * $core_side - $macro_area)}]
puts [format "FBC core %.2f um inside a die of %d um, macro row %.2f um, pad ring %.2f um, projected utilization %.1f%%" \
  $core_side $die_side $core_by_macro_row $core_by_pads [expr {100 * $projected_utilization}]]

# DIE AND CORE
set site_width 0.48
set row_height 3.78
set core_width [expr {floor($core_side / $site_width) * $site_width}]
set core_height [expr {floor($core_side / $row_height) * $row_height}]
set core_x [expr {round(($die_side - $core_width) / 2 / $site_width) * $site_width}]
set core_y [expr {round(($die_side - $core_height) / 2 / $row_height) * $row_height}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
puts [format "FBC die %d x %d um, core %.2f x %.2f um at (%.2f, %.2f)" $die_side $die_side $core_width $core_height $core_x $core_y]

# TRACKS
# Metal1 to Metal5 follow the cells' 0.48 x 0.42 um grid. The platform's own tracks miss it.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}

# TopMetal1 is 1.64 um wide at 1.64 um spacing, so its tracks are 3.28 um apart and not the 2.28 um
# that the technology LEF gives. The shorter pitch left every second track unusable and the global
# router counted them as capacity.
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

source flow/io_ring.tcl
source flow/macros.tcl

# RECORD
set record [open $build_dir/floorplan/floorplan.json w]
puts $record [format {{"cell_area_um2": %.1f, "projected_area_um2": %.1f, "flops": %d, "projected_utilization": %.3f, "core_by_macro_row_um": %.2f, "core_by_pad_ring_um": %.2f, "die_um": %d, "core": [%.3f, %.3f, %.3f, %.3f], "io_band_um": [%.2f, %.2f], "spine_um": %.2f, "channel_um": %.2f, "centre_band_um": %.2f, "halo_um": %.2f, "utilization_target": %.2f}} \
  $cell_area $projected_area $flops $projected_utilization $core_by_macro_row $core_by_pads $die_side \
  $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}] $io_band_x $io_band_y $spine $channel $centre_band $halo 0.56]
close $record

write_db $build_dir/floorplan/2_floorplan.odb
