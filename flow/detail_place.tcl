# Detailed placement, timing at the slow corner
source flow/open.tcl
read_db $build_dir/scan_stitch.odb
source flow/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
read_sdc $func_sdc

# Port buffers
# Every port that switches gets a buffer of its own next to its pin. The buffer command passes over
# inputs under case analysis in the functional constraints (test_mode, scan_en) and the clocks, whose
# roots the tree buffers, so the first two get theirs one at a time.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach port $case_inputs {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name port_buffer_$port -net_name ${port}_buffered
}

# Detailed placement
detailed_placement

# Spares
# Groups are planned on the legal placement, so that every register and gate has one near, and the
# legalizer then finds them sites beside their points.
if {$spare_pitch > 0} {
  source flow/spares.tcl
  write_def $build_dir/detail_place_cells.def
  exec python3 eco/spare_plan.py $build_dir/detail_place_cells.def $build_dir/spare_groups.tcl --pitch $spare_pitch \
    --settings $::env(LAYOUT_SETTINGS) >@ stdout
  source $build_dir/spare_groups.tcl
  puts "spares: [create_spares $spare_groups] cells in [llength $spare_groups] groups"
  detailed_placement
}

check_placement -verbose -report_file_name $build_dir/check_placement.rpt
write_stage detail_place

# The placed netlist, scan flops in, for the equivalence check
write_verilog -remove_cells [list $tap_master] $build_dir/detail_place.v

# Supplies reach the placed cells
global_connect
check_power_grid -net VDD -error_file $build_dir/grid_VDD.rpt
check_power_grid -net VSS -error_file $build_dir/grid_VSS.rpt

# Timing at the slow corner, ideal clocks, wires estimated from the placement
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $build_dir/timing_setup.rpt
report_checks -path_delay min -group_path_count 5 > $build_dir/timing_hold.rpt
report_worst_slack -max > $build_dir/timing_summary.rpt
report_tns >> $build_dir/timing_summary.rpt
report_worst_slack -min >> $build_dir/timing_summary.rpt
report_design_area >> $build_dir/timing_summary.rpt
puts [read [open $build_dir/timing_summary.rpt]]

# Worst register paths of clk, one line each with the logic depth
# The depth counts the cells between launch and capture, buffers and inverters included.
set worst [open $build_dir/worst_paths.tsv w]
puts $worst "slack_ps\tdepth\tbuffers\tstart\tend"
set listed {}
foreach path [find_timing_paths -path_delay max -path_group clk -group_path_count 400 -endpoint_path_count 1 -sort_by_slack] {
  set end_pin [get_property $path endpoint]
  set end_name [get_full_name $end_pin]
  set end_cell [expr {[string first / $end_name] >= 0 ? [get_full_name [get_cells -of_objects $end_pin]] : $end_name}]
  if {[dict exists $listed $end_cell]} continue
  dict set listed $end_cell 1
  set cells {}
  set buffers 0
  foreach point [lrange [get_property $path points] 1 end-1] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set cell [get_cells -of_objects $pin]
    lappend cells $cell
    if {[regexp {^(BUF|INV|HB)} [get_property [get_lib_cells -of_objects $cell] name]]} { incr buffers }
  }
  puts $worst [format "%.1f\t%d\t%d\t%s\t%s" [get_property $path slack] [llength $cells] $buffers \
    [get_full_name [get_property $path startpoint]] $end_name]
  if {[dict size $listed] >= $worst_path_count} break
}
close $worst
