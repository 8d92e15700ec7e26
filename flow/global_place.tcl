source flow/setup.tcl
load_stage $build_dir/floorplan/2_pdn.odb

# CHECKS
require_constrained flow.sdc

# GLOBAL PLACEMENT
# At a target density of 0.55 the placer spread the codec evenly over the core, into the channels
# between the macro rows, and its nets crossed the macro stacks on detours. A density of 0.72 keeps
# connected logic together. 0.80 overflowed the global route almost six times as much for a worse slack
# (trials grt-4b and grt-4d, runs/route-4.rst). Timing-driven placement is off, since it aborts in the
# installed OpenSTA (runs/gpl-timing-driven.rst).

# READ BUS
# The three channel groups of the line buffer's read data meet in fetch_data, which feeds the decoder's
# unpacker. Left free, these registers and the unpacker after them were drawn toward the south channel,
# and in rel32 the unpacker's paths crossed the south macro rows three times (-3.1 ns at global route).
# They are held in the centre band beside the decoder during global placement, at half density on legal
# sites, and released to detailed placement after it.
set block [ord::get_db_block]
set fetch_registers {}
foreach inst [$block getInsts] {
  if {[regexp {^u_core\.u_line_buffer\.fetch_data\\?\[([0-9]+)\\?\]} [$inst getName] -> bit]} {
    lappend fetch_registers [list $bit $inst]
  }
}
require {[llength $fetch_registers] == 64} "found [llength $fetch_registers] fetch_data registers, expected 64"

set site_width 480
set row_height 3780
set first_row 207
set left [expr {360000 + 2275 * $site_width}]
foreach entry [lsort -integer -index 0 $fetch_registers] {
  lassign $entry bit inst
  set row [expr {$first_row + $bit / 8}]
  $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
  $inst setLocation [expr {$left + ($bit % 8) * 50 * $site_width}] [expr {362880 + $row * $row_height}]
  $inst setPlacementStatus FIRM
}

global_placement -density 0.72 -pad_left 1 -pad_right 1

foreach entry $fetch_registers {
  [lindex $entry 1] setPlacementStatus PLACED
}
puts "FBC fetch_data held at ([expr {$left / 1000.0}], [expr {(362880 + $first_row * $row_height) / 1000.0}]) um\
  during global placement"

write_db $build_dir/place/3_gpl.odb
