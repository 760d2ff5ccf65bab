# Outline, macros, monitor keep-out, pins and taps
source flow/open.tcl

read_verilog $netlist
link_design -hier $design
read_sdc $func_sdc

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}] }
proc dbu {value} { return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}] }
proc area_of {master} { expr {[um [$master getWidth]] * [um [$master getHeight]]} }

# Area after scan replacement
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_of $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [area_of $master]}]
  set twin [scan_twin $inst]
  if {$twin ne ""} {
    set scan_area [expr {$scan_area + [area_of [$db findMaster $twin]] - [area_of $master]}]
  }
}

# Outline, as fixed at the RTL freeze
set margin $core_margin
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.1f um2, scan %.1f um2, macros %.1f um2" $cell_area $scan_area $macro_area]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" $die_width $die_height \
  $core_width $core_height [expr {100 * ($cell_area + $scan_area + $macro_area) / ($core_width * $core_height)}]]

# Macros
# Each fakeram has all signal pins on its left edge, so R0 faces them west and MY east.
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
  }
  return [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found]
}
# Macros sit on the site grid in x and on the M4 track pitch in y, so their pins meet the tracks.
proc put_macro {inst x y orientation} {
  global core_right core_top
  set width [um [[$inst getMaster] getWidth]]
  set height [um [[$inst getMaster] getHeight]]
  set x [expr {ceil($x / 0.054 - 1e-6) * 0.054}]
  set y [expr {ceil($y / 0.048 - 1e-6) * 0.048}]
  if {$x + $width > $core_right} { set x [expr {floor(($core_right - $width) / 0.054 + 1e-6) * 0.054}] }
  if {$y + $height > $core_top} { set y [expr {floor(($core_top - $height) / 0.048 + 1e-6) * 0.048}] }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}
proc width_of {inst} { um [[$inst getMaster] getWidth] }
proc height_of {inst} { um [[$inst getMaster] getHeight] }

set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]

# Directory: two columns of two in the south-west, pin edges on the channel between them
set directory [macros_of fakeram_256x64]
set directory_width [width_of [lindex $directory 0]]
set directory_height [height_of [lindex $directory 0]]
set west_column [expr {$core_left + $edge_gap}]
set east_column [expr {$west_column + $directory_width + $directory_channel}]
set upper_row [expr {$core_bottom + $directory_height + $directory_gap}]
put_macro [lindex $directory 0] $west_column $core_bottom MY
put_macro [lindex $directory 1] $east_column $core_bottom R0
put_macro [lindex $directory 2] $west_column $upper_row MY
put_macro [lindex $directory 3] $east_column $upper_row R0

# Payload over command state in one column facing east, centred in height
set payload [lindex [macros_of fakeram_256x128] 0]
set state [lindex [macros_of fakeram7_256x32] 0]
set centre_column [expr {$east_column + $directory_width + $centre_gap}]
set column_height [expr {[height_of $payload] + $directory_gap + [height_of $state]}]
set column_bottom [expr {$core_bottom + ($core_height - $column_height) / 2}]
put_macro $payload $centre_column $column_bottom MY
put_macro $state [expr {$centre_column + [width_of $payload] - [width_of $state]}] \
  [expr {$column_bottom + [height_of $payload] + $directory_gap}] MY

# Cursors stacked east of the splitter channel, facing it
# The cursors are kept apart by two halos, so that M8 straps of the grid run between them. Abutting, the
# four drew 11 mW through the M9 straps over a 24 um column fed only at its ends.
set cursors [macros_of fakeram7_64x28]
set cursor_column [expr {$centre_column + [width_of $payload] + $cursor_channel}]
set cursor_height [height_of [lindex $cursors 0]]
set cursor_step [expr {$cursor_height + 2 * $macro_halo}]
set cursor_bottom [expr {$core_bottom + $core_height / 2 - 2 * $cursor_step + $macro_halo}]
foreach cursor $cursors {
  put_macro $cursor $cursor_column $cursor_bottom R0
  set cursor_bottom [expr {$cursor_bottom + $cursor_step}]
}

# ITag table: a pair in the south-east and one in the north-east corner, pins on the lane channel
set itag [macros_of fakeram7_64x256]
set itag_width [width_of [lindex $itag 0]]
set itag_height [height_of [lindex $itag 0]]
set lane_west [expr {$core_right - 2 * $itag_width - $itag_channel}]
set lane_east [expr {$core_right - $itag_width}]
set north_row [expr {$core_top - $itag_height}]
put_macro [lindex $itag 0] $lane_west $core_bottom MY
put_macro [lindex $itag 1] $lane_east $core_bottom R0
put_macro [lindex $itag 2] $lane_west $north_row MY
put_macro [lindex $itag 3] $lane_east $north_row R0

# Monitor keep-out
# The die owner places a process and thermal monitor here: no cells, no rows and no wires on M1 to M4.
set monitor_half [expr {$monitor_size / 2 + $monitor_halo}]
set monitor_centre_x [expr {$monitor_x * $die_width}]
set monitor_centre_y [expr {$monitor_y * $die_height}]
set monitor [list [dbu [expr {$monitor_centre_x - $monitor_half}]] [dbu [expr {$monitor_centre_y - $monitor_half}]] \
  [dbu [expr {$monitor_centre_x + $monitor_half}]] [dbu [expr {$monitor_centre_y + $monitor_half}]]]
lassign $monitor monitor_x1 monitor_y1 monitor_x2 monitor_y2
set halo [dbu $macro_halo]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] - $halo < $monitor_x2 && [$box xMax] + $halo > $monitor_x1 &&
      [$box yMin] - $halo < $monitor_y2 && [$box yMax] + $halo > $monitor_y1} {
    error "macro [$inst getName] and its halo overlap the monitor keep-out"
  }
}
set blockage [odb::dbBlockage_create $block {*}$monitor]
foreach layer $monitor_layers {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$monitor
}

# Corridor for the monitor's own wires
# The monitor's connections leave its site upward and run south to the die's edge on M5, in a corridor
# that the block's routing leaves free. It lies between two M9 strap columns, whose via stacks to the
# rails pass through M5, and holds ten M5 tracks.
set strap_step [expr {$m9_pitch / 2}]
set first_gap [expr {$core_margin + $m9_offset + $strap_step / 2}]
set gap_centre [expr {$first_gap + round(($monitor_centre_x - $first_gap) / $strap_step) * $strap_step}]
set corridor [list [dbu [expr {$gap_centre - $monitor_corridor_width / 2}]] 0 \
  [dbu [expr {$gap_centre + $monitor_corridor_width / 2}]] $monitor_y2]
odb::dbObstruction_create $block [$tech findLayer $monitor_corridor_layer] {*}$corridor
puts [format "floorplan: monitor corridor on %s from x %.3f to %.3f um, up to y %.3f um" $monitor_corridor_layer \
  [um [lindex $corridor 0]] [um [lindex $corridor 2]] [um $monitor_y2]]

# Rows through the keep-out are split into the pieces beside it
# Rows stop one row height short of the blockage, whose M1 and M2 blockages would otherwise cut the rails.
set row_gap [dbu 0.27]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] + $row_gap <= $monitor_y1 || [$box yMin] - $row_gap >= $monitor_y2 ||
      [$box xMax] + $row_gap <= $monitor_x1 || [$box xMin] - $row_gap >= $monitor_x2} continue
  set name [$row getName]
  set row_site [$row getSite]
  set step [$row getSpacing]
  set orient [$row getOrient]
  lassign [$row getOrigin] row_x row_y
  set left_sites [expr {($monitor_x1 - $row_gap - $row_x) / $step}]
  set right_x [expr {$row_x + (($monitor_x2 + $row_gap - $row_x + $step - 1) / $step) * $step}]
  set right_sites [expr {([$box xMax] - $right_x) / $step}]
  odb::dbRow_destroy $row
  set least_sites [expr {[dbu $row_min_width] / $step}]
  if {$left_sites >= $least_sites} {
    odb::dbRow_create $block ${name}_west $row_site $row_x $row_y $orient HORIZONTAL $left_sites $step
  }
  if {$right_sites >= $least_sites} {
    odb::dbRow_create $block ${name}_east $row_site $right_x $row_y $orient HORIZONTAL $right_sites $step
  }
}

# Taps and end caps, rows cut around the macros with their halos
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# Pins
# A release that takes an earlier one's slot copies every signal pin of that abstract, layer and box, so
# that its abstract can replace the other. The supply pins are the M9 straps that the grid draws.
proc place_pins_from_lef {path} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle
  set pin ""
  set shapes {}
  set placed 0
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      PIN { set pin [lindex $words 1]; set shapes {}; set use SIGNAL }
      USE { if {$pin ne ""} { set use [lindex $words 1] } }
      LAYER { set layer [lindex $words 1] }
      RECT { if {$pin ne ""} { lappend shapes [list $layer {*}[lrange $words 1 4]] } }
      END {
        if {$pin eq "" || [lindex $words 1] ne $pin} continue
        if {$use ni {POWER GROUND}} {
          set bterm [$block findBTerm $pin]
          if {$bterm eq "NULL"} { error "$path: pin $pin is not a port of the netlist" }
          if {[llength $shapes] != 1} { error "$path: pin $pin has [llength $shapes] shapes, one expected" }
          lassign [lindex $shapes 0] layer x1 y1 x2 y2
          set bpin [odb::dbBPin_create $bterm]
          odb::dbBox_create $bpin [$tech findLayer $layer] {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
          $bpin setPlacementStatus PLACED
          incr placed
        }
        set pin ""
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} { error "port [$bterm getName] has no pin in $path" }
  }
  puts "floorplan: $placed pins placed from $path"
}

if {$pin_lef ne ""} {
  place_pins_from_lef $pin_lef
} else {
  # IOMMU on the west edge, root port on the east edge between the ITag pairs, the rest on the north edge.
  set west_pins {}
  set east_pins {}
  set north_pins {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match iommu_* $name]} {
      lappend west_pins $name
    } elseif {[string match rp_* $name]} {
      lappend east_pins $name
    } else {
      lappend north_pins $name
    }
  }
  set band_bottom [expr {$core_bottom + $itag_height + $macro_halo}]
  set band_top [expr {$north_row - $macro_halo}]
  set_io_pin_constraint -pin_names $west_pins -region left:*
  set_io_pin_constraint -pin_names $east_pins -region right:[format %.3f $band_bottom]-[format %.3f $band_top]
  set_io_pin_constraint -pin_names $north_pins -region top:*
  place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance 2
}

write_stage floorplan
