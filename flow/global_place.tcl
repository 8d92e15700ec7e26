source flow/setup.tcl
load_stage $build_dir/floorplan/2_pdn.odb

# CHECKS
require_constrained flow.sdc

# GLOBAL PLACEMENT
# The target density is kept low so that the channels between the macro rows keep routing room.
global_placement -density 0.55 -pad_left 1 -pad_right 1

write_db $build_dir/place/3_gpl.odb
