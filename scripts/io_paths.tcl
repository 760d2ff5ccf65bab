# Timing paths from input ports to output ports, in one mode at one corner
source [expr {[info exists ::env(LAYOUT_SETTINGS)] ? $::env(LAYOUT_SETTINGS) : "flow/settings.tcl"}]
set_thread_count [expr {min($thread_count, [exec nproc])}]

foreach name {IO_PATHS_MODE IO_PATHS_CORNER IO_PATHS_DEF IO_PATHS_SPEF IO_PATHS_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "io paths: $name is not set" }
}
set mode $::env(IO_PATHS_MODE)
set corner $::env(IO_PATHS_CORNER)
set def_file $::env(IO_PATHS_DEF)
set spef_file $::env(IO_PATHS_SPEF)
set report_file $::env(IO_PATHS_REPORT)
if {$mode ni {func mbist shift}} { error "io paths: mode $mode, func, mbist or shift expected" }
set sdc_file [set ${mode}_sdc]
foreach file [list $def_file $spef_file $sdc_file] {
  if {![file isfile $file] || [file size $file] == 0} { error "io paths: no $file" }
}

# Libraries of the corner
# The fakeram views are typical only and serve both corners.
switch $corner {
  slow { set libs $slow_libs }
  fast { set libs [string map {_SS_ _FF_} $slow_libs] }
  default { error "io paths: corner $corner, slow or fast expected" }
}
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach master $macro_masters { read_lef $lef_dir/$master.lef }
foreach lib $libs {
  if {![file exists $lib]} { error "io paths: no $lib" }
  read_liberty $lib
}
read_def $def_file

# Parasitics
# A SPEF of another netlist brings only warnings from the reader, so any warning stops the session.
with_output_to_variable spef_messages { read_spef $spef_file }
puts $spef_messages
if {[regexp -line {^\[?(WARNING|ERROR).*} $spef_messages found]} { error "io paths: $found" }

# Constraints of the mode with the built tree
# A name that matches nothing is only a warning in the timer, so the messages of the read are searched.
set ::clock_tree_built 1
with_output_to_variable sdc_messages { read_sdc $sdc_file }
puts $sdc_messages
if {[regexp -line {^\[?(WARNING|ERROR).*} $sdc_messages found]} { error "io paths: $found" }
set_propagated_clock [all_clocks]

# Paths from each input
# One search per input port keeps every pair of ports, as a single search could drop a start point
# behind the many paths of another. Unconstrained paths count too, and early and late paths are both
# searched, so that an exception on one side hides nothing. The delay runs from port to port.
set outputs [all_outputs]
set worst [dict create]
foreach input [all_inputs -no_clocks] {
  set ends [find_timing_paths -from $input -to $outputs -unconstrained -path_delay min_max \
    -group_path_count 1000000 -endpoint_path_count 1]
  foreach end $ends {
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    set points [get_property $end points]
    set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    set key [list $start $finish]
    if {![dict exists $worst $key] || $delay > [dict get $worst $key]} { dict set worst $key $delay }
  }
}

# Report
set out [open $report_file w]
puts $out "Paths from input to output ports, mode $mode, corner $corner, layout $def_file"
foreach key [lsort -dictionary [dict keys $worst]] {
  lassign $key start finish
  puts $out [format "%s -> %s %.1f ps" $start $finish [dict get $worst $key]]
}
puts $out "paths [dict size $worst]"
close $out
puts [read [open $report_file]]
