# MACRO DIODES
# The kit's antenna rule, read on the GDS with the gates and metal inside the SRAMs, counts a diode
# only from the metal that joins it to the gate, and the SRAM's own wire takes up to 41% of the
# limit. Measured so, two nets of an earlier layout broke the rule on their macro input pins
# (A_BIST_ADDR[7] of g_macro[6] at 240 on TopMetal1, A_ADDR[0] of g_macro[9] at 224 on Metal5,
# against 200), while check_antennas, which counts the driver's diffusion, passed them, and each new
# route moves such faults to other nets. So every signal input of an SRAM and every gate that an SRAM
# output drives has an sg13g2_antennanp on its own net beside it, joined by the short wire between
# them.
# - Macro inputs: a diode aimed at the first row outside the 8 um halo, below the pin.
# - Gates on an SRAM output: a diode aimed at the gate's cell.
# The legalizer moves them into the nearest free sites, and the rows along the pin edges are the most
# crowded of the core: on this design's placement, with every other cell free to move, 81% of the macro
# input diodes came within 30 um of their pin and 85% of the others within 20 um of their gate, and
# the farthest stood 73 um and 54 um away. The report gives the farthest and the number beyond 30 um
# (inputs) and 20 um (gates).
# Inputs tied to a constant (A_DLY, A_BM, A_BIST_BM) have a tie cell beside the pin and no long wire,
# and get no diode.
# macro_diodes adds what is missing and returns the number of diodes added. It is run before global
# routing, again after each repair that can split a net, and in each ECO round; the last stage
# requires none missing (macro_diodes_missing).
set ::macro_diode_master sg13g2_antennanp
set ::macro_diode_reach(input) 30.0
set ::macro_diode_reach(load) 20.0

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

# Each diode names the pin that it serves in the property fbc_macro_diode_for, so that a diode that
# the legalizer put far from its pin is not taken for a missing one, and a pin that a buffer moved to a
# new net gets a new diode there.
proc macro_diode_key {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The distance in um from a pin to its own diode on its net, or Inf where it has none.
proc macro_diode_distance {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set key [macro_diode_key $iterm]
  lassign [$iterm getAvgXY] found x y
  set nearest Inf
  foreach term [[$iterm getNet] getITerms] {
    set inst [$term getInst]
    if {[[$inst getMaster] getName] ne $::macro_diode_master} continue
    set owner [odb::dbStringProperty_find $inst fbc_macro_diode_for]
    if {$owner eq "NULL" || [$owner getValue] ne $key} continue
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

proc macro_diodes {label} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::macro_diode_master]
  require {$master ne "NULL"} "no $::macro_diode_master master"
  set index 0
  foreach inst [$block getInsts] {
    if {[regexp {^macro_diode_(\d+)$} [$inst getName] -> number]} { set index [expr {max($index, $number + 1)}] }
  }
  set sites [macro_diode_sites]
  set added(input) 0
  set added(load) 0
  foreach site $sites {
    lassign $site iterm kind
    if {[macro_diode_distance $iterm] < Inf} continue
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    if {$kind eq "input"} {
      # Just outside the halo on the pin's side of the macro.
      set box [$inst getBBox]
      if {$y < ([$box yMin] + [$box yMax]) / 2} {
        set y [expr {[$box yMin] - int(8 * $dbu) - [$master getHeight]}]
      } else {
        set y [expr {[$box yMax] + int(8 * $dbu)}]
      }
    } else {
      lassign [$inst getLocation] x y
    }
    set diode [odb::dbInst_create $block $master macro_diode_$index]
    incr index
    $diode setOrient R0
    $diode setLocation [expr {$x - [$master getWidth] / 2}] $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$iterm getNet]
    odb::dbStringProperty_create $diode fbc_macro_diode_for [macro_diode_key $iterm]
    incr added($kind)
  }
  global_connect
  puts [format "FBC %s macro diodes added: %d at macro inputs, %d at gates on macro outputs, of %d pins" \
    $label $added(input) $added(load) [llength $sites]]
  return [expr {$added(input) + $added(load)}]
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
