# MACRO DIODES
# The kit's antenna rule, read on the GDS with the gates and metal inside the SRAMs, counts a driver's
# or a diode's diffusion only from the metal that joins it to the gate, and the SRAM's own wire takes
# up to 41% of the limit. Measured so, two macro input nets of an earlier layout broke the rule
# (A_BIST_ADDR[7] of g_macro[6] at 240 on TopMetal1, A_ADDR[0] of g_macro[9] at 224 on Metal5, against
# 200), while check_antennas, which counts the driver's diffusion whatever joins it and does not see
# inside the macro, passed them; and each new route moves such faults to other nets. So every signal
# input of an SRAM and every gate that an SRAM output drives has an sg13g2_antennanp of its own on its
# net, beside it, so that the short wire between them joins it at the lowest metals.
# - Macro inputs: before global placement, each diode is fixed in one of the four rows nearest the
#   pin outside the 8 um halo, at the site nearest below (or above) the pin that no other such diode
#   takes, and the placer fills the rest of the rows around them (macro_diodes_beside_inputs).
# - Gates on an SRAM output: before global placement, a free diode on the gate's net, which the placer
#   draws to the gate and the macro pin.
# Each diode names the pin that it serves in the property fbc_macro_diode_for. macro_diodes, run after
# each repair that can move a pin to another net (the macro data trees, the repairs of placement and
# global route, each ECO round), joins each diode to its pin's present net and adds a diode where a
# pin has none, such as a buffer that a repair put on a macro output. The last stage requires every
# pin to have its own.
# Inputs tied to a constant (A_DLY, A_BM, A_BIST_BM) are joined to a tie cell of their own beside the
# pin, whose diffusion the lowest metals join, and get no diode.
set ::macro_diode_master sg13g2_antennanp
set ::macro_diode_reach(input) 30.0
set ::macro_diode_reach(load) 20.0
set ::macro_diode_halo 8.0

# The pins that need a diode, as a list of {iterm kind}.
proc macro_diode_sites {} {
  set block [ord::get_db_block]
  set sites {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal]} {
        set driver [net_driver $net]
        if {$driver ne "NULL" && [string match sg13g2_tie* [[$driver getMaster] getName]]} continue
        lappend sites [list $iterm input]
      } elseif {[$iterm isOutputSignal]} {
        foreach term [$net getITerms] {
          if {![$term isInputSignal]} continue
          set master [[$term getInst] getMaster]
          if {[$master isBlock] || [$master getName] eq $::macro_diode_master} continue
          lappend sites [list $term load]
        }
      }
    }
  }
  return $sites
}

proc macro_diode_key {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc macro_diode_owner {diode} {
  set owner [odb::dbStringProperty_find $diode fbc_macro_diode_for]
  return [expr {$owner eq "NULL" ? "" : [$owner getValue]}]
}

# The distance in um from a pin to its own diode on its net, or Inf where it has none.
proc macro_diode_distance {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set key [macro_diode_key $iterm]
  lassign [$iterm getAvgXY] found x y
  set nearest Inf
  foreach term [[$iterm getNet] getITerms] {
    set inst [$term getInst]
    if {[[$inst getMaster] getName] ne $::macro_diode_master || [macro_diode_owner $inst] ne $key} continue
    lassign [$term getAvgXY] found tx ty
    set nearest [expr {min($nearest, (abs($tx - $x) + abs($ty - $y)) / double($dbu))}]
  }
  return $nearest
}

proc macro_diodes_missing {} {
  set missing {}
  foreach site [macro_diode_sites] {
    lassign $site iterm kind
    if {[macro_diode_distance $iterm] == Inf} { lappend missing $site }
  }
  return $missing
}

proc macro_diode_create {iterm} {
  set block [ord::get_db_block]
  set index $::macro_diode_next
  while {[$block findInst macro_diode_$index] ne "NULL"} { incr index }
  set ::macro_diode_next [expr {$index + 1}]
  set diode [odb::dbInst_create $block [[ord::get_db] findMaster $::macro_diode_master] macro_diode_$index]
  [$diode findITerm A] connect [$iterm getNet]
  odb::dbStringProperty_create $diode fbc_macro_diode_for [macro_diode_key $iterm]
  return $diode
}
set ::macro_diode_next 0

# Joins each diode to its pin's present net, and adds a diode beside each pin that has none. A new
# diode of a macro input is aimed at the first row outside the halo below (or above) the pin, and one
# of a gate at the gate's cell; the next legalization moves it into a free site. With AIM set, a
# placed diode of a gate that stands farther than the aim from it is moved onto the gate's cell too:
# the placer puts a free diode anywhere between the macro pin and the gate (306 um from its gate at
# most on this design's placement). Returns the number of diodes added.
proc macro_diodes {label {aim 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::macro_diode_master]
  require {$master ne "NULL"} "no $::macro_diode_master master"
  set moved 0
  foreach diode [$block getInsts] {
    if {[[$diode getMaster] getName] ne $::macro_diode_master || [set key [macro_diode_owner $diode]] eq ""} continue
    require {[regexp {^(.*)/([^/]+)$} $key -> inst_name pin_name]} "$label: diode [$diode getName] serves no pin ($key)"
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [set iterm [$inst findITerm $pin_name]] eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set term [$diode findITerm A]
    if {[$term getNet] eq [$iterm getNet]} continue
    $term disconnect
    $term connect [$iterm getNet]
    incr moved
  }
  set sites [macro_diode_sites]
  set added(input) 0
  set added(load) 0
  set aimed 0
  foreach site $sites {
    lassign $site iterm kind
    set distance [macro_diode_distance $iterm]
    if {$aim && $kind eq "load" && $distance > $::macro_diode_reach(load) && $distance < Inf} {
      set key [macro_diode_key $iterm]
      foreach term [[$iterm getNet] getITerms] {
        set diode [$term getInst]
        if {[[$diode getMaster] getName] ne $::macro_diode_master || [macro_diode_owner $diode] ne $key} continue
        if {[$diode getPlacementStatus] ne "PLACED"} continue
        $diode setLocation {*}[[$iterm getInst] getLocation]
        incr aimed
      }
    }
    if {$distance < Inf} continue
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    if {$kind eq "input"} {
      set box [$inst getBBox]
      if {$y < ([$box yMin] + [$box yMax]) / 2} {
        set y [expr {[$box yMin] - int($::macro_diode_halo * $dbu) - [$master getHeight]}]
      } else {
        set y [expr {[$box yMax] + int($::macro_diode_halo * $dbu)}]
      }
    } else {
      lassign [$inst getLocation] x y
    }
    set diode [macro_diode_create $iterm]
    $diode setOrient R0
    $diode setLocation [expr {$x - [$master getWidth] / 2}] $y
    $diode setPlacementStatus PLACED
    incr added($kind)
  }
  global_connect
  puts [format "FBC %s macro diodes joined again to their pin's net %d, moved onto their gate %d, added %d at macro inputs and %d at gates on macro outputs, of %d pins" \
    $label $moved $aimed $added(input) $added(load) [llength $sites]]
  return [expr {$added(input) + $added(load)}]
}

# Before global placement: a fixed diode beside each macro input, in one of the four rows nearest the
# pin outside the halo, at the free site nearest the pin within 6 sites either way; and a free diode
# on the net of each gate on a macro output, for the placer to place.
proc macro_diodes_beside_inputs {label} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::macro_diode_master]
  require {$master ne "NULL"} "no $::macro_diode_master master"
  set width [$master getWidth]
  set halo [expr {int($::macro_diode_halo * $dbu)}]
  set rows [$block getRows]
  set taken [dict create]
  set fixed 0
  set free 0
  set unfixed 0
  set worst 0.0
  foreach site [macro_diode_sites] {
    lassign $site iterm kind
    if {[macro_diode_distance $iterm] < Inf} continue
    set diode [macro_diode_create $iterm]
    if {$kind eq "load"} {
      incr free
      continue
    }
    set macro [$iterm getInst]
    set box [$macro getBBox]
    lassign [$iterm getAvgXY] found px py
    set below [expr {$py < ([$box yMin] + [$box yMax]) / 2}]
    set candidates {}
    foreach row $rows {
      set row_box [$row getBBox]
      if {[$row_box xMin] > $px - $width || [$row_box xMax] < $px + $width} continue
      if {$below} {
        set gap [expr {[$box yMin] - [$row_box yMax]}]
      } else {
        set gap [expr {[$row_box yMin] - [$box yMax]}]
      }
      if {$gap < $halo} continue
      lappend candidates [list $gap $row]
    }
    set placed 0
    foreach candidate [lrange [lsort -integer -index 0 $candidates] 0 3] {
      set row [lindex $candidate 1]
      set row_box [$row getBBox]
      set pitch [[$row getSite] getWidth]
      set name [$row getName]
      set origin [expr {[$row_box xMin] + round(($px - $width / 2 - [$row_box xMin]) / double($pitch)) * $pitch}]
      foreach step {0 -1 1 -2 2 -3 3 -4 4 -5 5 -6 6} {
        set x [expr {$origin + $step * $pitch}]
        if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} continue
        set clash 0
        foreach span [expr {[dict exists $taken $name] ? [dict get $taken $name] : {}}] {
          if {$x < [lindex $span 1] && [lindex $span 0] < $x + $width} { set clash 1; break }
        }
        if {$clash} continue
        dict lappend taken $name [list $x [expr {$x + $width}]]
        $diode setOrient [$row getOrient]
        $diode setLocation $x [$row_box yMin]
        $diode setPlacementStatus FIRM
        set placed 1
        break
      }
      if {$placed} break
    }
    if {$placed} {
      incr fixed
      set worst [expr {max($worst, [macro_diode_distance $iterm])}]
    } else {
      # Left to the legalizer near the pin.
      $diode setOrient R0
      $diode setLocation [expr {int($px) - $width / 2}] [expr {$below ? [$box yMin] - $halo - [$master getHeight] : [$box yMax] + $halo}]
      $diode setPlacementStatus PLACED
      incr unfixed
    }
  }
  global_connect
  puts [format "FBC %s macro diodes: %d fixed beside macro inputs (farthest %.1f um from its pin), %d left to the legalizer, %d free on gates on macro outputs" \
    $label $fixed $worst $unfixed $free]
}

# After legalization: of each kind, the pins, the farthest diode, and the pins whose diode is farther
# than the aim; then the pins with no diode of their own.
proc report_macro_diodes {label} {
  foreach kind {input load} {
    set worst($kind) 0.0
    set count($kind) 0
    set far($kind) 0
  }
  foreach site [macro_diode_sites] {
    lassign $site iterm kind
    set distance [macro_diode_distance $iterm]
    set worst($kind) [expr {max($worst($kind), $distance)}]
    incr count($kind)
    if {$distance > $::macro_diode_reach($kind)} { incr far($kind) }
  }
  set missing [llength [macro_diodes_missing]]
  puts [format "FBC %s macro diodes: %d macro inputs, farthest %.1f um, %d beyond %.0f um; %d gates on macro outputs, farthest %.1f um, %d beyond %.0f um; %d without a diode" \
    $label $count(input) $worst(input) $far(input) $::macro_diode_reach(input) \
    $count(load) $worst(load) $far(load) $::macro_diode_reach(load) $missing]
  return $missing
}
