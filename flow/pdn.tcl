source flow/setup.tcl
load_stage $build_dir/floorplan/2_scan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal2 shapes wider than 5 um must keep 5 um from parallel neighbours, so the 10 um rings are
# 6 um apart and 6 um from the core, and the TopMetal2 straps stay at 4.8 um.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 6.0 -core_offsets 6.0 -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0 -spacing 6.0 -pitch 60.0 -offset 20.0 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 4.8 -spacing 6.0 -pitch 60.0 -offset 20.0 -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# MACRO GRID
# The SRAM supplies (VDD!, VDDARRAY!, VSS!) run upright on Metal4. Metal5 straps cross them and
# climb to the TopMetal1 straps that pass over the macro.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells $sram -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -spacing 2.0 -pitch 16.0 -offset 4.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# CHECKS
foreach net {VDD VSS} {
  set failed [catch {check_power_grid -net $net} message]
  require {!$failed} "check_power_grid on $net: $message"
}

write_db $build_dir/floorplan/2_pdn.odb
