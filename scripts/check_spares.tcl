read_db $::env(FBC_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach $::env(FBC_SPARE_REACH)
set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "SPARE FAIL $message"
}

# PLACES
# Every spare and tie cell that detailed placement and the spare top-up left, from their lists, stands in
# the final database with the same cell, place and orientation, and no other spare has appeared.
set listed {}
foreach list_file $::env(FBC_SPARE_PLACED) {
  set handle [open $list_file]
  foreach line [split [read $handle] "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    if {[scan $line "%s %s %s %f %f %s %s" name cell kind x y orient net] != 7} {
      fail "unread line in $list_file: $line"
      continue
    }
    if {[dict exists $listed $name]} { fail "$name is listed twice" }
    dict set listed $name [list $cell $kind $x $y $orient]
  }
  close $handle
}
if {[dict size $listed] == 0} { fail "no spare cells listed in $::env(FBC_SPARE_PLACED)" }

set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![dict exists $listed [$inst getName]]} {
    fail "[$inst getName] is not in the placed list"
  }
}
dict for {name entry} $listed {
  lassign $entry cell kind x y orient
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "$name is missing"
    continue
  }
  lassign [$inst getLocation] inst_x inst_y
  if {[[$inst getMaster] getName] ne $cell || abs($inst_x - round($x * $dbu)) > 0 || abs($inst_y - round($y * $dbu)) > 0 ||
      [$inst getOrient] ne $orient} {
    fail [format "%s is %s at %.3f %.3f %s, placed as %s at %.3f %.3f %s" $name [[$inst getMaster] getName] \
      [expr {$inst_x / double($dbu)}] [expr {$inst_y / double($dbu)}] [$inst getOrient] $cell $x $y $orient]
  }
  if {$kind ne "tie"} { dict lappend spares $kind $inst }
}

# TIES
# Each input of a spare is on a net driven by a tie cell, and each output drives nothing.
foreach kind [dict keys $spares] {
  foreach inst [dict get $spares $kind] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} continue
      set pin [$inst getName]/[[$iterm getMTerm] getName]
      if {[$iterm isInputSignal]} {
        set ties {}
        if {$net ne "NULL"} {
          foreach term [$net getITerms] {
            if {[$term isOutputSignal] && [string match sg13g2_tie* [[[$term getInst] getMaster] getName]]} { lappend ties $term }
          }
        }
        if {[llength $ties] != 1 || [llength [$net getBTerms]] > 0} { fail "$pin is not on a tie net" }
      } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        if {$loads > 0} { fail "$pin drives $loads loads" }
      }
    }
  }
}

# REACH
# Every standard cell of the design, fill, decap and antenna diodes aside, lies within the reach of a
# spare of each kind, centre to centre and measured as Manhattan distance.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set kind_places {}
foreach kind [lsort [dict keys $spares]] {
  dict set kind_places $kind [lmap inst [dict get $spares $kind] {centre $inst}]
}
set limit [expr {$reach * $dbu}]
set checked 0
set worst {}
set far 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isCore] || [string match spare_* [$inst getName]] ||
      [regexp {^sg13g2_(fill|decap|antennanp)} $master]} continue
  incr checked
  lassign [centre $inst] x y
  dict for {kind places} $kind_places {
    set nearest Inf
    foreach place $places {
      set d [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
      if {$d < $nearest} { set nearest $d }
    }
    if {![dict exists $worst $kind] || $nearest > [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $nearest [$inst getName]]
    }
    if {$nearest > $limit} {
      incr far
      if {$far <= 20} { fail [format "%s is %.1f um from the nearest %s spare" [$inst getName] [expr {$nearest / double($dbu)}] $kind] }
    }
  }
}
if {$far > 20} { fail "[expr {$far - 20}] further cells and kinds beyond the reach" }
if {$checked == 0} { fail "no standard cells to measure" }
foreach kind [lsort [dict keys $spares]] {
  lassign [dict get $worst $kind] distance name
  puts [format "spare %-6s %3d cells, farthest cell %.1f um away (%s)" $kind [llength [dict get $spares $kind]] \
    [expr {$distance / double($dbu)}] $name]
}
foreach kind {inv nand2 nor2 aoi21 mux2 xor2 flop} {
  if {![dict exists $spares $kind]} { fail "no spare of kind $kind" }
}

if {[llength $failures] > 0} {
  puts "SPARE FAIL [llength $failures] findings"
  exit 1
}
puts "SPARE PASS [dict size $listed] cells in place and tied, $checked standard cells within $reach um of a spare of each kind"
