# Abstract of the routed block, before flow/handoff_lef.py shapes its obstructions
source flow/handoff_open.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set work_dir $handoff_dir/work
file mkdir $work_dir

# Clock ports
foreach name {clk cfg_clk} {
  [$block findBTerm $name] setSigType CLOCK
}

# Monitor keep-out as the floorplan drew it
# It must be the one placement blockage, centred where the settings put it, with a routing blockage of
# the same box on each monitor layer.
set blockages [$block getBlockages]
if {[llength $blockages] != 1} { error "expected one placement blockage, the monitor's, found [llength $blockages]" }
set box [[lindex $blockages 0] getBBox]
set monitor [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
set die [$block getDieArea]
set size [expr {round(($monitor_size + 2 * $monitor_halo) * $dbu)}]
set centre_x [expr {round($monitor_x * [$die dx])}]
set centre_y [expr {round($monitor_y * [$die dy])}]
if {abs([$box dx] - $size) > 1 || abs([$box dy] - $size) > 1 ||
    abs([$box xCenter] - $centre_x) > 1 || abs([$box yCenter] - $centre_y) > 1} {
  error "monitor blockage $monitor is not the ${monitor_size} um keep-out with its ${monitor_halo} um halo at\
    $monitor_x and $monitor_y of the die"
}
set blocked_layers {}
foreach obstruction [$block getObstructions] {
  set shape [$obstruction getBBox]
  if {[list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] eq $monitor} {
    lappend blocked_layers [[$shape getTechLayer] getName]
  }
}
if {[lsort $blocked_layers] ne [lsort $monitor_layers]} {
  error "the monitor keep-out blocks {$blocked_layers}, the settings ask {$monitor_layers}"
}

# Corridor for the monitor's wires, the one obstruction on its layer, from the die's south edge to the
# top of the keep-out
set corridors {}
foreach obstruction [$block getObstructions] {
  set shape [$obstruction getBBox]
  if {[[$shape getTechLayer] getName] eq $monitor_corridor_layer} {
    lappend corridors [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
}
if {[llength $corridors] != 1} { error "expected one corridor on $monitor_corridor_layer, found [llength $corridors]" }
set corridor [lindex $corridors 0]
if {[lindex $corridor 1] != 0 || [lindex $corridor 3] != [lindex $monitor 3] ||
    [lindex $corridor 0] < [lindex $monitor 0] || [lindex $corridor 2] > [lindex $monitor 2]} {
  error "the corridor $corridor does not run from the south edge into the keep-out $monitor"
}

set handle [open $work_dir/monitor.txt w]
puts $handle "box [lmap value $monitor { expr {double($value) / $dbu} }]"
puts $handle "layers $monitor_layers"
puts $handle "corridor $monitor_corridor_layer [lmap value $corridor { expr {double($value) / $dbu} }]"
close $handle

# Every layer in use blocked over the whole die, pins and supply straps written as they are
write_abstract_lef -bloat_occupied_layers $work_dir/${design}_raw.lef
