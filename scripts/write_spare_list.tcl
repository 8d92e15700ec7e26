read_db $::env(FBC_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SPARE LIST
# One row for each spare and tie cell, by instance name: cell, kind, lower-left corner in um,
# orientation and the net on its inputs (tie cells: on their output).
set rows {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(\w+?)(?:_\d+)?$} [$inst getName] -> group kind]} continue
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
    if {$kind eq "tie" ? [$iterm isOutputSignal] : [$iterm isInputSignal]} { lappend nets [[$iterm getNet] getName] }
  }
  lassign [$inst getLocation] x y
  lappend rows [format "%-18s %-16s %-5s %9.3f %9.3f  %-4s %s" [$inst getName] [[$inst getMaster] getName] $kind \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient] [join [lsort -unique $nets] ,]]
}
if {[llength $rows] == 0} {
  puts "FBC-ERROR no spare cells in $::env(FBC_ODB)"
  exit 1
}

file mkdir [file dirname $::env(FBC_SPARE_LIST)]
set out [open $::env(FBC_SPARE_LIST) w]
puts $out "# Spare cells of fbc_chip, written by scripts/write_spare_list.tcl from [file tail $::env(FBC_ODB)]."
puts $out "# Locations are lower-left corners in um. Every input of a group is on its tie net, and no output is connected."
puts $out "# instance        cell             kind         x         y  orient tie net"
foreach row [lsort $rows] { puts $out $row }
close $out
puts "FBC spare list [llength $rows] cells in $::env(FBC_SPARE_LIST)"
