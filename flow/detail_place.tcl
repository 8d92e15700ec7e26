source flow/setup.tcl
load_stage $build_dir/place/3_scan.odb
set block [ord::get_db_block]

# CHECKS
require_constrained flow.sdc

# TIE CELLS
# Synthesis leaves one tie cell for each constant, driving every SRAM's A_BM, A_BIST_BM and A_DLY and
# the reset pin of every flip-flop without a reset. Each load gets a tie cell beside it, and then the
# ties within one bucket of 20 um by four rows share the bucket's first tie, up to six loads on it. One
# tie per load took 4,453 cells, 2.4 points of utilization, and crowded the macro channels (run rel39).
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 1.0 $library/$cell/$port
}
set dbu [$block getDbUnitsPerMicron]
set bucket_width [expr {20 * $dbu}]
set bucket_height [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set ties_before 0
set ties_removed 0
foreach cell {sg13g2_tielo sg13g2_tiehi} {
  set buckets [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $cell || [$inst isDoNotTouch]} continue
    lassign [$inst getLocation] x y
    dict lappend buckets "[expr {$x / $bucket_width}] [expr {$y / $bucket_height}]" $inst
    incr ties_before
  }
  dict for {key ties} $buckets {
    set keeper ""
    foreach tie $ties {
      set net [[lindex [lmap term [$tie getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0] getNet]
      if {$net eq "NULL"} continue
      set loads [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
      if {$keeper eq "" || $kept_loads + [llength $loads] > 6} {
        set keeper $tie
        set keeper_net $net
        set kept_loads [llength $loads]
        continue
      }
      foreach term $loads {
        $term disconnect
        $term connect $keeper_net
      }
      incr kept_loads [llength $loads]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
      incr ties_removed
    }
  }
}
puts "FBC tie cells [expr {$ties_before - $ties_removed}] of $ties_before after sharing"

# MACRO DATA TREES
# Synthesis merges the registers that launch the same BIST data into every macro, so each of the two
# BIST data nets drives 384 macro pins in both columns, on half-cycle paths. The resizer's buffering
# of them left the macros 0.44 ns short at global route (trial grt-4d). These nets get a tree by
# location, a buffer for every 8 pins of one macro and then one for every 8 of those buffers. The
# nets with one pin on each macro are left to the resizer, since a tree over twelve macros put its
# buffers in the spine and overflowed it (trial grt-4e).
set tree_nets 0
set tree_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set by_macro {}
  set others {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[[$iterm getInst] getMaster] isBlock]} {
      dict lappend by_macro [[$iterm getInst] getName] $iterm
    } else {
      lappend others $iterm
    }
  }
  if {[dict size $by_macro] < 2 || [llength [concat {*}[dict values $by_macro]]] <= 64} continue
  incr tree_nets
  set loads $others
  dict for {macro pins} $by_macro {
    foreach group [leaf_groups $pins 8] {
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [lmap iterm $group {pin_of $iterm}] -location [centroid $group] \
        -buffer_name macro_data_tree
      lappend loads [[net_driver [[lindex $group 0] getNet]] findITerm A]
      incr tree_buffers
    }
  }
  while {[llength $loads] > 8} {
    set next {}
    foreach group [leaf_groups $loads 8] {
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [lmap iterm $group {pin_of $iterm}] -location [centroid $group] \
        -buffer_name macro_data_tree
      lappend next [[net_driver [[lindex $group 0] getNet]] findITerm A]
      incr tree_buffers
    }
    set loads $next
  }
}
puts "FBC macro data trees on $tree_nets nets, $tree_buffers buffers"

# REPAIR
# Slew, capacitance and the Liberty fanout limit of 8 first, then setup. Hold waits for the tree.
# The setup repair makes no repeater chains of its own, since it strung up to 14 1X buffers in a row
# on the critical paths.
# The Liberty slew limit of 2.5 ns lets a weak gate drive a long wire at 1.5 ns a stage, so the flow
# holds data slews to 1 ns. The 20% margin brings the SRAM inputs (0.6 ns limit) inside it before
# the tree is built.
estimate_parasitics -placement
set_max_transition 1.0 [current_design]
repair_design -slew_margin 20
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -sequence "unbuffer,sizeup,swap,clone,split"

# MACRO DIODES
# The macro data trees and the repairs move macro pins and gates onto new nets (flow/macro_diodes.tcl).
source flow/macro_diodes.tcl
macro_diodes detail_place 1

# LEGALIZATION
detailed_placement
optimize_mirroring
set failed [catch {check_placement -verbose} message]
require {!$failed} "check_placement: $message"
report_macro_diodes detail_place

write_db $build_dir/place/3_dpl.odb
