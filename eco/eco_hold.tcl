# Hold repair of the ECO on extracted wires, fill, and the final database
# The router moved wires beside the changed nets, so hold is repaired again at the 1.0 margin. Cells of
# 1.0 are held: the repair only adds buffers, which are placed with every other cell locked.
source flow/open.tcl
read_db $build_dir/detail_route.odb
source flow/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
read_modes
read_spef $build_dir/detail_route.spef
set block [ord::get_db_block]

# Cells before the repair, and those of 1.0 held
set start_cells [dict create]
foreach line [split [read [open $build_dir/eco_start_cells.txt]] \n] {
  if {$line ne ""} { dict set start_cells $line 1 }
}
if {[dict size $start_cells] == 0} { error "eco hold: no cells of 1.0 listed" }
set before [dict create]
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set before $name 1
  if {[dict exists $start_cells $name] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}

# Repair
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
foreach inst $held { $inst setDoNotTouch 0 }

# Placement of the new buffers alone
set added {}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco hold: [llength $added] buffers"
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

set touched [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco hold: [dict size $touched] nets routed again"
global_route -end_incremental
check_placement -verbose -report_file_name $build_dir/check_placement_hold_eco.rpt

# Route
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build_dir/hold_eco_drc.rpt \
  -droute_end_iter $route_iterations
set report [open $build_dir/hold_eco_drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
if {$violations} { error "eco hold route: $violations violations left, see $build_dir/hold_eco_drc.rpt" }
check_antennas -report_file $build_dir/hold_eco_antenna.rpt
set report [open $build_dir/eco_hold_figures.txt w]
puts $report "hold_buffers [llength $added]"
puts $report "hold_nets_rerouted [dict size $touched]"
close $report

# Fill
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $build_dir/check_placement_hold_eco_fill.rpt
write_stage hold_eco

# Final database, DEF and netlist
file mkdir $build_dir/final
write_db $build_dir/final/$design.odb
write_def $build_dir/final/$design.def
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $build_dir/final/$design.v

# Parasitics for the own checks, the same rules for both corners
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final/slow.spef
file copy -force $build_dir/final/slow.spef $build_dir/final/fast.spef

# Timing on extracted wires
read_spef $build_dir/final/slow.spef
report_scenes $build_dir/hold_eco_timing.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
