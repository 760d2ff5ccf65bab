# Detailed route and fill
source flow/open.tcl
read_db $build_dir/global_route.odb
source flow/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route
# Signals stay on M2 to M7, and M1 is used only inside the cells' pins. ASAP7 has no antenna rules, so
# the router's antenna cure finds nothing to do.
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build_dir/route_drc.rpt \
  -droute_end_iter $route_iterations
set report [open $build_dir/route_drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
if {$violations} { error "detailed route: $violations violations left, see $build_dir/route_drc.rpt" }
check_antennas -report_file $build_dir/antenna.rpt

# Fill
# Fill cells without metal of their own go in after routing, so they cannot come near a wire.
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $build_dir/check_placement_detail_route.rpt
write_stage detail_route

# Parasitics for the hold repair that follows
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/detail_route.spef

# Timing on extracted wires
read_modes
read_spef $build_dir/detail_route.spef
report_scenes $build_dir/detail_route_timing.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
