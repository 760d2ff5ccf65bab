# Hold repair on the routed layout, the final database and its parasitics
# The routed wires read up to 7 ps less hold than the global routes that the last repair saw, so the
# fast corner ended a few ps above zero. Here the ends under the margin on extracted wires get hold
# buffers, which are placed and routed without moving any other cell.
source flow/open.tcl
read_db $build_dir/detail_route.odb
source flow/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
read_modes
read_spef $build_dir/detail_route.spef
set block [ord::get_db_block]

# Cells before the repair
remove_fillers
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Repair
# New nets have no parasitics until they are routed, so each buffer counts a little less delay than
# it will have. That errs on the side of more hold.
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin -hold_missed_only

# Changed cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "hold ECO: [llength $changed] cells new or resized"

# Placement of the new cells alone
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $changed $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Every net at a changed cell is routed again.
set touched [dict create]
foreach inst $changed {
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
puts "hold ECO: [dict size $touched] nets routed again"
global_route -end_incremental
check_placement -verbose -report_file_name $build_dir/check_placement_hold_eco.rpt

# Route
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build_dir/hold_eco_drc.rpt \
  -droute_end_iter $route_iterations
set report [open $build_dir/hold_eco_drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
if {$violations} { error "hold ECO route: $violations violations left, see $build_dir/hold_eco_drc.rpt" }
check_antennas -report_file $build_dir/hold_eco_antenna.rpt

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

# Parasitics for the project's own checks
# ASAP7 has one set of extraction rules, so the slow and the fast corner get the same file.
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
