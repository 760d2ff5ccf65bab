# Power grid: M1 and M2 rails, M8 and M9 mesh, stacked vias to the rails and the macros' M4 bars
source flow/open.tcl
read_db $build_dir/floorplan.odb
set block [ord::get_db_block]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails and M9 straps
# The M9 straps are the block's supply pins.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $cut_pitch -max_columns $rail_stack_columns

# Macro grids
# The fakeram supply pins are M4 bars parallel to M8, alternating every 0.384 um, so the M9 straps reach
# them by stacked vias at every crossing. The grid builder's M8 straps over a macro blocked the stacks of
# the other net's bars beside them, so the macros' M8 straps are drawn on the bars themselves below.
define_pdn_grid -name macros -macro -cells {fakeram.*}
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch $cut_pitch -max_columns $macro_stack_columns

pdngen -failed_via_report $build_dir/pdn_failed_vias.rpt

# M8 straps over the rows
# Each strap is centred on a rail of its own net, so wherever it crosses an M9 strap of that net over the
# rows, the stacked via from the rail below joins the two. The grid builder counts those stacks as
# obstructions and leaves the straps out there, but it builds them, with vias of its own, over the gaps
# and halos around the macros and over the monitor, where there are no rails. It runs first as a second
# grid over the wires already built, and the straps over the rows are then drawn here on the same lines.
# Power straps lie on the power rail 0.27 um above the core edge and then every 1.62 um, ground straps
# 0.81 um above each (the grid builder counts its offset to a strap's centre). They stop 0.1 um short
# of each macro, and a piece too short to cross two M9 straps of its net is left out.
set dbu [$block getDbUnitsPerMicron]
set m8 [[ord::get_db_tech] findLayer M8]
set clearance [expr {round($m8_macro_clearance * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
    [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
}

pdngen -reset
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name built -existing
define_pdn_grid -name rows
add_pdn_stripe -grid rows -layer M8 -width $m8_width -pitch $m8_pitch \
  -offset $m8_power_rail -spacing [expr {$m8_ground_step - $m8_width}] -starts_with POWER
add_pdn_connect -grid rows -layers {M8 M9} -cut_pitch $cut_pitch
set macro_blockages [lmap box $macro_boxes { odb::dbObstruction_create $block $m8 {*}$box }]
pdngen
foreach blockage $macro_blockages { odb::dbObstruction_destroy $blockage }

set core [$block getCoreArea]
set half_width [expr {round($m8_width * $dbu / 2)}]
set shortest [expr {round(2 * $m9_pitch * $dbu)}]
foreach net_name {VDD VSS} first [list $m8_power_rail [expr {$m8_power_rail + $m8_ground_step}]] {
  set wire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  for {set centre [expr {[$core yMin] + round($first * $dbu)}]} {$centre + $half_width <= [$core yMax]} \
      {incr centre [expr {round($m8_pitch * $dbu)}]} {
    set bottom [expr {$centre - $half_width}]
    set top [expr {$centre + $half_width}]
    set pieces [list [list [$core xMin] [$core xMax]]]
    foreach box $macro_boxes {
      lassign $box left low right high
      if {$high <= $bottom || $low >= $top} continue
      set cut {}
      foreach piece $pieces {
        lassign $piece start end
        if {$end <= $left || $start >= $right} { lappend cut $piece; continue }
        if {$start < $left} { lappend cut [list $start $left] }
        if {$end > $right} { lappend cut [list $right $end] }
      }
      set pieces $cut
    }
    foreach piece $pieces {
      lassign $piece start end
      if {$end - $start < $shortest} continue
      odb::dbSBox_create $wire $m8 $start $bottom $end $top STRIPE
    }
  }
}

# M8 straps over the macros
# Over a macro each strap is centred on one of its M4 supply bars, every bar of both nets, and the stack
# from that bar joins it to the M9 straps. The bars alternate every 0.384 um, so a strap of 0.32 um keeps
# the 0.04 um that M8 needs from the next one. A bar on the macro's edge gets no strap, which would reach
# over the edge into a macro abutting it. These straps carry current across the macro, where the rows'
# straps stop.
set bar_width [expr {round($m8_macro_width * $dbu)}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  set flipped [expr {[$inst getOrient] in {MX R180}}]
  foreach net_name {VDD VSS} {
    set wire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    foreach pin [[$master findMTerm $net_name] getMPins] {
      foreach bar [$pin getGeometry] {
        if {[[$bar getTechLayer] getName] ne "M4"} continue
        if {[$bar xMin] + [$bar xMax] != [$master getWidth]} {
          error "[$master getName]: supply bars not centred in the macro"
        }
        set centre [expr {([$bar yMin] + [$bar yMax]) / 2}]
        if {$flipped} { set centre [expr {[$master getHeight] - $centre}] }
        set centre [expr {[$box yMin] + $centre}]
        set low [expr {$centre - $bar_width / 2}]
        set high [expr {$centre + $bar_width / 2}]
        if {$low < [$box yMin] || $high > [$box yMax]} continue
        odb::dbSBox_create $wire $m8 [expr {[$box xMin] + [$bar xMin]}] $low \
          [expr {[$box xMax] - [$bar xMin]}] $high STRIPE
      }
    }
  }
}

# Every supply reaches every pin
check_power_grid -net VDD -floorplanning -error_file $build_dir/pdn_VDD.rpt
check_power_grid -net VSS -floorplanning -error_file $build_dir/pdn_VSS.rpt

write_stage pdn
