# Timing repair behind the clock tree, setup and hold in every mode at both corners
source flow/open.tcl
read_db $build_dir/cts.odb
source flow/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
read_modes

estimate_parasitics -placement
report_worst_slack -max > $build_dir/cts_before_repair.rpt
report_tns >> $build_dir/cts_before_repair.rpt
report_worst_slack -min >> $build_dir/cts_before_repair.rpt
puts [read [open $build_dir/cts_before_repair.rpt]]

# Slew and load, then setup, then hold
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
# Hold repair pads only the ends under the margin. By default it also padded ends that met the margin
# narrowly, which took over 800 buffers on global routes for fewer than a dozen ends under it.
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
detailed_placement
check_placement -verbose -report_file_name $build_dir/check_placement_cts_repair.rpt
global_connect
write_stage cts_repair

# Timing by mode and corner, wires estimated from the placement
estimate_parasitics -placement
report_scenes $build_dir/cts_repair_timing.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
