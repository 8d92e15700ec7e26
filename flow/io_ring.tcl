source flow/pad_order.tcl

# SUPPLIES
# The pads' own supply rings join the core supplies before abutment names their nets.
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# IO SITES
make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $pad_offset

# PADS
# The pads are spread evenly between the corners on a whole-micron pitch, so that the I/O fillers,
# whose smallest width is 1 um, close every gap exactly.
set pad_pitch [expr {int(($die_side - 2 * ($pad_offset + $pad_depth)) / $pads_per_side)}]
set pad_start [expr {$pad_offset + $pad_depth + int(($die_side - 2 * ($pad_offset + $pad_depth) - $pads_per_side * $pad_pitch) / 2)}]
foreach side {west south east north} {
  set row IO_[string toupper $side]
  foreach kind {vdd vss iovdd iovss} {
    set names {}
    foreach inst [$block getInsts] {
      if {[string match u_pad_${kind}_${side}_* [$inst getName]]} { lappend names [$inst getName] }
    }
    set supplies([string toupper $kind]) [lsort -dictionary $names]
  }
  set slot 0
  foreach entry $pad_order($side) {
    if {[info exists supplies($entry)]} {
      set name [lindex $supplies($entry) 0]
      set supplies($entry) [lrange $supplies($entry) 1 end]
      require {$name ne ""} "side $side lists more $entry pads than the netlist has"
    } else {
      set name u_pad_$entry
    }
    require {[$block findInst $name] ne "NULL"} "pad $name is not in the netlist"
    place_pad -row $row -location [expr {$pad_start + $slot * $pad_pitch + ($pad_pitch - $pad_width) / 2.0}] $name
    incr slot
  }
  foreach kind {VDD VSS IOVDD IOVSS} {
    require {[llength $supplies($kind)] == 0} "side $side leaves $kind pads unplaced: $supplies($kind)"
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad]} {
    require {[$inst isPlaced]} "pad [$inst getName] is on no side"
  }
}

# CORNERS, FILLERS AND BOND PADS
# Some supply pads break the kit's rules where they abut another pad, so every gap keeps a filler.
place_corners sg13g2_Corner
set fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_SOUTH IO_EAST IO_WEST} {
  place_io_fill -row $row {*}$fillers
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} u_pad_*
remove_io_rows
