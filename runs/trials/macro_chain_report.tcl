source flow/setup.tcl
set ::clock_tree_built 1
set db $::env(DB)
load_stage $build_dir/route/$db.odb constraints/flow.sdc {slow fast}
set_false_path -to [get_ports {panel_de panel_hsync panel_vsync panel_data[*]}]
read_spef -corner slow $build_dir/route/${db}_slow.spef
read_spef -corner fast $build_dir/route/${db}_fast.spef
report_corner_slacks $db {slow fast}

# MACRO INPUTS
set macro_inputs [get_pins -of_objects [get_cells -filter "ref_name == $sram" *] -filter "direction == input"]
set ws 1e9; set wh 1e9
foreach pin $macro_inputs {
  if {[string match *CLK [get_full_name $pin]]} continue
  set s [get_property $pin slack_max]; set h [get_property $pin slack_min]
  if {[string is double -strict $s] && $s < $ws} { set ws $s; set wsn [get_full_name $pin] }
  if {[string is double -strict $h] && $h < $wh} { set wh $h; set whn [get_full_name $pin] }
}
puts "FBC macro inputs worst setup $ws ($wsn), worst hold $wh ($whn)"
report_checks -path_delay max -group_path_count 5 -format end
