set odb $::env(FBC_ODB)
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TM2.bR of the IHP SG13G2 rules: 5 um between TopMetal2 lines where one of them is wider than
# 5 um and they run side by side for more than 50 um.
set min_space [expr {round(5.0 * $dbu)}]
set wide_width [expr {round(5.0 * $dbu)}]
set min_run [expr {round(50.0 * $dbu)}]

# SHAPES
# Special wires of every net (rings, straps, pad connections), vias left out.
set shapes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
      lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName]]
    }
  }
}
set wide {}
foreach shape $shapes {
  lassign $shape x1 y1 x2 y2
  if {min($x2 - $x1, $y2 - $y1) > $wide_width} { lappend wide $shape }
}
puts "TopMetal2 special shapes [llength $shapes], wider than 5 um [llength $wide]"

# Parts of the interval lo..hi that no shape bridging the gap covers, as {lo hi} pairs.
proc open_runs {lo hi bridges} {
  set runs [list [list $lo $hi]]
  foreach bridge $bridges {
    lassign $bridge from to
    set next {}
    foreach run $runs {
      lassign $run a b
      if {$to <= $a || $from >= $b} {
        lappend next $run
        continue
      }
      if {$from > $a} { lappend next [list $a $from] }
      if {$to < $b} { lappend next [list $to $b] }
    }
    set runs $next
  }
  return $runs
}

# PAIRS
# A wide shape and any other shape that do not touch, facing each other across a gap under 5 um.
# The run is the overlap of their projections, less the parts where a third shape fills the gap.
set violations 0
foreach shape $wide {
  lassign $shape ax1 ay1 ax2 ay2 anet
  foreach other $shapes {
    if {$other eq $shape} continue
    lassign $other bx1 by1 bx2 by2 bnet
    set gap_x [expr {max($bx1 - $ax2, $ax1 - $bx2)}]
    set gap_y [expr {max($by1 - $ay2, $ay1 - $by2)}]
    if {$gap_x > 0 && $gap_y < 0 && $gap_x < $min_space} {
      set gx1 [expr {min($ax2, $bx2)}]
      set gx2 [expr {max($ax1, $bx1)}]
      set lo [expr {max($ay1, $by1)}]
      set hi [expr {min($ay2, $by2)}]
      set bridges {}
      foreach third $shapes {
        lassign $third cx1 cy1 cx2 cy2
        if {$cx1 <= $gx1 && $cx2 >= $gx2} { lappend bridges [list $cy1 $cy2] }
      }
      set gap $gap_x
    } elseif {$gap_y > 0 && $gap_x < 0 && $gap_y < $min_space} {
      set gy1 [expr {min($ay2, $by2)}]
      set gy2 [expr {max($ay1, $by1)}]
      set lo [expr {max($ax1, $bx1)}]
      set hi [expr {min($ax2, $bx2)}]
      set bridges {}
      foreach third $shapes {
        lassign $third cx1 cy1 cx2 cy2
        if {$cy1 <= $gy1 && $cy2 >= $gy2} { lappend bridges [list $cx1 $cx2] }
      }
      set gap $gap_y
    } else {
      continue
    }
    foreach run [open_runs $lo $hi $bridges] {
      lassign $run from to
      if {$to - $from > $min_run} {
        incr violations
        if {$violations <= 20} {
          puts [format "FAIL  %s (%.2f %.2f %.2f %.2f) and %s (%.2f %.2f %.2f %.2f): %.2f um apart over %.2f um" \
            $anet [expr {$ax1 / double($dbu)}] [expr {$ay1 / double($dbu)}] [expr {$ax2 / double($dbu)}] [expr {$ay2 / double($dbu)}] \
            $bnet [expr {$bx1 / double($dbu)}] [expr {$by1 / double($dbu)}] [expr {$bx2 / double($dbu)}] [expr {$by2 / double($dbu)}] \
            [expr {$gap / double($dbu)}] [expr {($to - $from) / double($dbu)}]]
        }
      }
    }
  }
}

# A pair is found once from each side when both shapes are wide.
if {$violations > 0} {
  puts "TM2.bR: $violations spacings under 5 um in $odb"
  exit 1
}
puts "TM2.bR: pass, no TopMetal2 spacing under 5 um beside a shape wider than 5 um in $odb"
