source flow/setup.tcl
load_stage $build_dir/place/3_scan.odb

# WIRE ESTIMATE
# Nets that cross a macro row are routed well beyond their Steiner length, on detours to the spine or
# over the macros, so the repairs before routing take every signal wire as 1.6 times longer.
set_wire_rc -signal -resistance [expr {2.07259e-03 * 1.6}] -capacitance [expr {1.73072e-04 * 1.6}]

# CHECKS
require_constrained flow.sdc

# TIE CELLS
# Synthesis leaves one tie cell for each constant, driving every SRAM's A_BM, A_BIST_BM and A_DLY and
# the reset pin of every flip-flop without a reset. Each load now gets a tie cell of its own beside it.
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 1.0 $library/$cell/$port
}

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

# LEGALIZATION
detailed_placement
optimize_mirroring
set failed [catch {check_placement -verbose} message]
require {!$failed} "check_placement: $message"

write_db $build_dir/place/3_place.odb
