# Timing and routing demand of the placed layout, ahead of the clock tree, for the run records
# Clocks are ideal here. Scan flops, clock gates, derates and uncertainty are in, as the constraints set.
source flow/open.tcl
read_db $build_dir/detail_place.odb
source flow/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
read_sdc $func_sdc
set report_dir $build_dir/place_report
file mkdir $report_dir

# Path groups
set macro_cells [get_cells -filter "ref_name =~ fakeram*" *]
group_path -name macro_read -from $macro_cells
group_path -name macro_write -to $macro_cells
group_path -name port_in -from [all_inputs]
group_path -name port_out -to [all_outputs]
estimate_parasitics -placement

# Ends under zero and under 5% of the period, by group
set period [get_property [get_clocks clk] period]
set margin [expr {0.05 * $period}]
set summary [open $report_dir/groups.txt w]
puts $summary [format "%-12s %10s %8s %8s" group worst_ps under_0 under_5%]
foreach group {clk macro_read macro_write port_in port_out cfg_clk} {
  set paths [find_timing_paths -path_delay max -path_group $group -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $margin]
  set under_zero 0
  foreach path $paths { if {[get_property $path slack] < 0} { incr under_zero } }
  set worst [find_timing_paths -path_delay max -path_group $group -group_path_count 1]
  set worst_slack [expr {[llength $worst] ? [format %.1f [get_property [lindex $worst 0] slack]] : "none"}]
  puts $summary [format "%-12s %10s %8d %8d" $group $worst_slack $under_zero [llength $paths]]
  report_checks -path_delay max -path_group $group -group_path_count 3 -fields {capacitance fanout} \
    > $report_dir/worst_$group.rpt
}
close $summary
puts [read [open $report_dir/groups.txt]]

# Routing demand
# The global route of the placed cells, with the flow's layer adjustment, gives the usage by layer in its
# log and the guides, from which the map of demand by tile is drawn.
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -allow_congestion -guide_file $report_dir/guides.txt -congestion_report_file $report_dir/congestion.rpt
