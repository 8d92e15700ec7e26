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

# HELD REGISTERS
# Register banks that several macro channels share are held in the centre band during global
# placement, at half density on legal sites, and released to detailed placement after it.
# - fetch_data, where the three channel groups of read data meet, feeds the decoder's unpacker. Left
#   free, it and the unpacker after it were drawn toward the south channel, and in rel32a the
#   unpacker's paths crossed the south macro rows three times (-3.1 ns at global route).
# - queue_data and launch_data carry the write data to all twelve macros. Left free, they and the
#   encoder's packer before them settled in one outer channel (north in rel28, south in rel32) and
#   spread into the spine between two macro stacks, where rel32's ECO rounds could not close a packer
#   path (-2.4 ns). The centre band lies at the middle of the twelve macros' data pins.
set block [ord::get_db_block]
set held_registers {}

proc hold_bank {pattern left_site first_row} {
  global block held_registers
  set bank {}
  foreach inst [$block getInsts] {
    if {[regexp "^u_core\\.u_line_buffer\\.$pattern\\\\?\\\[(\[0-9\]+)\\\\?\\\]" [$inst getName] -> bit]} {
      lappend bank [list $bit $inst]
    }
  }
  require {[llength $bank] == 64} "found [llength $bank] $pattern registers, expected 64"
  foreach entry $bank {
    lassign $entry bit inst
    set row [expr {$first_row + $bit / 8}]
    $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $inst setLocation [expr {360000 + ($left_site + ($bit % 8) * 50) * 480}] [expr {362880 + $row * 3780}]
    $inst setPlacementStatus FIRM
    lappend held_registers $inst
  }
  puts "FBC $pattern held at ([expr {(360000 + $left_site * 480) / 1000.0}], [expr {(362880 + $first_row * 3780) / 1000.0}]) um\
    during global placement"
}

hold_bank fetch_data 2275 207
hold_bank queue_data 1667 221
hold_bank launch_data 1667 230

# MACRO DIODES
# Fixed beside each macro input and free on each gate on a macro output, before the placer fills the
# rows around them (flow/macro_diodes.tcl).
source flow/macro_diodes.tcl
macro_diodes_beside_inputs global_place

global_placement -density 0.72 -pad_left 1 -pad_right 1

foreach inst $held_registers {
  $inst setPlacementStatus PLACED
}

write_db $build_dir/place/3_gpl.odb
