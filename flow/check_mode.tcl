source flow/setup.tcl
set mode $::env(FBC_MODE)
load_stage $build_dir/place/3_place.odb constraints/$mode.sdc

# MODE CHECKS
require_constrained $mode.sdc
puts "FBC $mode constraints clean"
