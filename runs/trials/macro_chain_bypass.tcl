source flow/setup.tcl
set ::clock_tree_built 1
set input $::env(FBC_ECO_INPUT)
set output $::env(FBC_ECO_OUTPUT)
load_stage $build_dir/route/$input.odb constraints/flow.sdc {slow fast}
set block [ord::get_db_block]
set chain [lsort -dictionary [lmap inst [$block getInsts] {expr {[string match clkbuf_macro_delay_* [$inst getName]] ? [$inst getName] : [continue]}}]]
puts "FBC trial chain $chain"

# BYPASS
# The last buffer of the macro clock chain is taken out, and its loads move to its input net.
set snapshot [cell_snapshot]
global_route -start_incremental
set inst [$block findInst [lindex $chain end]]
set in_net [[$inst findITerm A] getNet]
set out_net [[$inst findITerm X] getNet]
foreach iterm [$out_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $in_net
  }
}
foreach net [list $in_net $out_net] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
odb::dbInst_destroy $inst
odb::dbNet_destroy $out_net
set touched [reroute_changes $snapshot $build_dir/route/${output}_drc.rpt]
puts "FBC trial bypassed one chain buffer, cells touched $touched"
write_db $build_dir/route/$output.odb
