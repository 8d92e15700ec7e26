read_db $::env(FBC_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SPARE LIST
# One row for each spare and tie cell, by instance name: cell, kind, lower-left corner in um,
# orientation and the net on its inputs (tie cells: on their output). With FBC_SPARE_EXCLUDE, the cells
# that list names are left out, and the list may be empty (the groups of the spare top-up alone).
set excluded {}
if {[info exists ::env(FBC_SPARE_EXCLUDE)]} {
  set handle [open $::env(FBC_SPARE_EXCLUDE)]
  foreach line [split [read $handle] "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    dict set excluded [lindex $line 0] 1
  }
  close $handle
  if {[dict size $excluded] == 0} {
    puts "FBC-ERROR no spare cells in $::env(FBC_SPARE_EXCLUDE)"
    exit 1
  }
}
set rows {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(\w+?)(?:_\d+)?$} [$inst getName] -> group kind]} continue
  if {[dict exists $excluded [$inst getName]]} continue
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
    if {$kind eq "tie" ? [$iterm isOutputSignal] : [$iterm isInputSignal]} { lappend nets [[$iterm getNet] getName] }
  }
  lassign [$inst getLocation] x y
  lappend rows [format "%-18s %-16s %-5s %9.3f %9.3f  %-4s %s" [$inst getName] [[$inst getMaster] getName] $kind \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient] [join [lsort -unique $nets] ,]]
}
if {[llength $rows] == 0 && [dict size $excluded] == 0} {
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
