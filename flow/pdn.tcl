# Power grid: M1 and M2 rails, M8 and M9 mesh, M9 straps over every macro
source flow/open.tcl
read_db $build_dir/floorplan.odb

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid
# The M9 straps are the block's supply pins. Each stacked via from a rail is held to two cuts across, to
# leave the tracks beside a strap free.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns 2

# Macro grids
# The fakeram supply pins are M4 bars parallel to M8, so the M9 straps over a macro reach them through
# stacked vias. Cuts between M8 and M9 at 0.114 um, which the GDS check accepts.
define_pdn_grid -name macros -macro -cells {fakeram.*} -halo $macro_halo
add_pdn_stripe -grid macros -layer M8 -width $m8_width -pitch $m8_pitch \
  -spacing [expr {$m8_pair_step - $m8_width}] -offset [expr {$macro_halo + $m8_first_bar - $m8_width / 2}] \
  -starts_with POWER
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch 0.114
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch 0.114

pdngen -failed_via_report $build_dir/pdn_failed_vias.rpt

# Every supply reaches every pin
check_power_grid -net VDD -floorplanning -error_file $build_dir/pdn_VDD.rpt
check_power_grid -net VSS -floorplanning -error_file $build_dir/pdn_VSS.rpt

write_stage pdn
