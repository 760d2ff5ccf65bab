# Timing-driven global and detailed placement, timing at the slow corner
source flow/open.tcl
read_db $build_dir/scan.odb
source flow/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Constraints must match and cover the design
# A name that matches nothing is only a warning in the timer, so the messages of the read are kept and
# searched. check_setup then finds unconstrained endpoints, unclocked registers and loops.
with_output_to_variable sdc_messages { read_sdc $func_sdc }
puts $sdc_messages
if {[regexp -line {^\[?WARNING.*} $sdc_messages found]} {
  error "constraints: $found"
}
check_setup -verbose > $build_dir/check_setup.rpt
set report [read [open $build_dir/check_setup.rpt]]
if {[string trim $report] ne ""} {
  puts $report
  error "constraints leave part of the design untimed, see $build_dir/check_setup.rpt"
}

# Global placement
global_placement -timing_driven -density $place_density -random_seed $place_seed
write_stage global_place

# Detailed placement
detailed_placement
check_placement -verbose -report_file_name $build_dir/check_placement.rpt
write_stage detail_place

# Supplies reach the placed cells
global_connect
check_power_grid -net VDD -error_file $build_dir/grid_VDD.rpt
check_power_grid -net VSS -error_file $build_dir/grid_VSS.rpt

# Timing at the slow corner, ideal clocks, wires estimated from the placement
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $build_dir/timing_setup.rpt
report_checks -path_delay min -group_path_count 5 > $build_dir/timing_hold.rpt
report_wns > $build_dir/timing_summary.rpt
report_tns >> $build_dir/timing_summary.rpt
report_design_area >> $build_dir/timing_summary.rpt
puts [read [open $build_dir/timing_summary.rpt]]
