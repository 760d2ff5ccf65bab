# Setup endpoints within 5% and 10% of the clk period, in one mode at the slow corner, on given parasitics
# usage: make setup-margin (MODE=func|mbist|shift, SPEF=FILE, OUT=FILE)
source flow/open.tcl
set mode $::env(MODE)
read_db $build_dir/final/$design.odb
set ::clock_tree_built 1
read_sdc [set ${mode}_sdc]
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set period [get_property [get_clocks clk] period]
set worst 1e9
foreach path_end [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1] {
  set worst [expr {min($worst, [$path_end slack] * 1e12)}]
}
set out [open $::env(OUT) w]
foreach share {0.05 0.10} {
  set margin [expr {$share * $period}]
  set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $margin]
  puts $out [format "%s: %d setup endpoints within %.1f ps (%.0f%% of %.0f ps), worst %.1f ps" $mode [llength $ends] \
    $margin [expr {100 * $share}] $period $worst]
}
close $out
