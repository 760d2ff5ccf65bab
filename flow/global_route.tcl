# Global route, repair on routed wire estimates, overflow and timing
source flow/open.tcl
read_db $build_dir/cts_repair.odb
source flow/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
read_modes

# Route and repair
# The route stops on overflow, so a layout that does not fit fails here and not in the detailed route.
global_route -congestion_report_file $build_dir/congestion.rpt
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
# Hold repair pads only the ends under the margin. By default it also padded ends that met the margin
# narrowly, which took over 800 buffers on global routes for fewer than a dozen ends under it.
repair_timing -hold -hold_margin $hold_margin -hold_missed_only

# New and moved cells are placed and their nets routed again
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose -report_file_name $build_dir/check_placement_global_route.rpt
global_connect
write_stage global_route

# Timing on global routes
estimate_parasitics -global_routing
report_scenes $build_dir/global_route_timing.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
