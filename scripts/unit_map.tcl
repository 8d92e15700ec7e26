read_db $::env(FBC_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set units {u_encoder encoder u_decoder decoder u_line_buffer line_buffer u_host_rx host_rx u_panel_tx panel_tx u_mbist mbist u_tap tap}

# CELL OUTLINES
# One line for each placed cell: its unit (other for glue, clock and repair cells), then its box in um.
set out [open $::env(FBC_UNIT_MAP) w]
set die [$block getDieArea]
puts $out [format "die %.2f %.2f %.2f %.2f" 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set unit macro
  } elseif {[string match spare_* [$inst getName]]} {
    set unit spare
  } elseif {[$master isCore]} {
    set unit other
    foreach {module name} $units {
      if {[string match "u_core.$module.*" [$inst getName]]} {
        set unit $name
        break
      }
    }
  } else {
    continue
  }
  set box [$inst getBBox]
  puts $out [format "%s %.2f %.2f %.2f %.2f" $unit [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $out
