# Cells of the worst setup paths of clk on the routed layout, at the slow corner, for the layout picture
# Writes 'path N slack_ps' and the path's cells, one a line, to PATHS_OUT.
source flow/open.tcl
read_db $build_dir/final/$design.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/final/slow.spef

set out [open $::env(PATHS_OUT) w]
set number 0
set seen {}
foreach path [find_timing_paths -path_delay max -path_group clk -group_path_count 200 -endpoint_path_count 1 \
    -sort_by_slack] {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[string first / [get_full_name $pin]] < 0} continue
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[lindex $cells end] ne $cell} { lappend cells $cell }
  }
  if {[llength $cells] < 2 || [dict exists $seen [lindex $cells 0]]} continue
  dict set seen [lindex $cells 0] 1
  incr number
  puts $out [format "path %d %.1f" $number [get_property $path slack]]
  foreach cell $cells { puts $out $cell }
  if {$number >= $::env(PATHS_COUNT)} break
}
close $out
puts "worst paths: $number written to $::env(PATHS_OUT)"
