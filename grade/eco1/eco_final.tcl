# Final database of release 1.3: the edit applied to the grade's routed database, the whole layout's
# spacing check, the netlist, parasitics and timing
source flow/open.tcl
foreach name {ECO_START ECO_APPLY} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} { error "eco final: $name is not set or missing" }
}
read_db $::env(ECO_START)
source flow/rc.tcl

# New nets, moved pins and the wiring of every net that the edit touched
source $::env(ECO_APPLY)

# Router's rules over the whole layout, old wires and new
drt::check_drc -output_file $build_dir/final_drc.rpt
set report [open $build_dir/final_drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
puts "eco final: $violations violations in the whole layout"
if {$violations} { error "eco final: $violations violations, see $build_dir/final_drc.rpt" }

# Final database, DEF and netlist
file mkdir $build_dir/final
write_db $build_dir/final/$design.odb
write_def $build_dir/final/$design.def
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $build_dir/final/$design.v

# Parasitics for the project's own checks
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final/slow.spef
file copy -force $build_dir/final/slow.spef $build_dir/final/fast.spef

# Timing on extracted wires, at the changed registers too
read_modes
read_spef $build_dir/final/slow.spef
report_scenes $build_dir/final_timing.rpt
report_worst_slack -max
report_worst_slack -min
set ends [get_pins -of_objects [get_cells {u_register_file.timeout_ticks* u_register_file.access_rdata[0]*}] -filter "name == D"]
foreach scene {func_slow func_fast} {
  report_checks -to $ends -scenes $scene -path_delay [expr {$scene eq "func_slow" ? "max" : "min"}] \
    -group_path_count 30 -format end
}
