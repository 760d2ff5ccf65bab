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
set side_clearance [expr {round(($m8_macro_clearance + $m8_macro_join) * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[$box xMin] - $side_clearance}] [expr {[$box yMin] - $clearance}] \
    [expr {[$box xMax] + $side_clearance}] [expr {[$box yMax] + $clearance}]]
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
set strap_ends {}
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
      if {$m8_macro_join > 0} { lappend strap_ends $net_name $centre $start $end }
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
set bar_straps {}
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
        lappend bar_straps $net_name $centre [expr {[$box xMin] + [$bar xMin]}] [expr {[$box xMax] - [$bar xMin]}]
      }
    }
  }
}

# Joins of the macros' M8 straps to the rows' straps
# Without them a macro's straps reach no strap beside it, and a macro with no bump of a net above it is
# fed over the M9 straps from its top and bottom ends alone, up to 42 um and more. A rows' strap cut by a
# macro then stops m8_macro_join further out and jogs onto the macro's strap on the nearest bar of its
# net, at most 0.384 um off. The jog is a piece of M8 across the strap's end, from its own line to the
# bar's.
if {$m8_macro_join > 0} {
  set join_width [expr {round($m8_macro_width * $dbu)}]
  set half_row [expr {round($m8_width * $dbu / 2)}]
  set half_bar [expr {$bar_width / 2}]
  set reach [expr {round(0.384 * $dbu)}]
  set joins 0
  set skipped 0
  set crowded_joins 0
  set candidates {}
  set neighbour [expr {round(0.5 * $dbu)}]
  set min_step [expr {round(0.04 * $dbu)}]
  foreach net_name {VDD VSS} { odb::dbSWire_create [$block findNet $net_name] ROUTED }
  foreach {net_name centre start end} $strap_ends {
    foreach {bar_net bar_centre bar_start bar_end} $bar_straps {
      if {$bar_net ne $net_name || abs($bar_centre - $centre) >= $reach} continue
      # The jog's edges must meet the strap's edges exactly or at least one M8 step (0.04 um) apart.
      set steps [list [expr {abs(($bar_centre + $half_bar) - ($centre + $half_row))}] \
        [expr {abs(($bar_centre - $half_bar) - ($centre - $half_row))}]]
      if {[llength [lsearch -all -inline -exact -integer -not $steps 0]] > 0 &&
          [tcl::mathfunc::min {*}[lmap step $steps {expr {$step == 0 ? $min_step : $step}}]] < $min_step} {
        incr skipped
        continue
      }
      foreach {tip macro_edge} [list $end [expr {$end + $side_clearance}] $start [expr {$start - $side_clearance}]] {
        if {$macro_edge < $bar_start - $clearance || $macro_edge > $bar_end + $clearance} continue
        if {abs($macro_edge - $bar_start) > round(0.2 * $dbu) && abs($macro_edge - $bar_end) > round(0.2 * $dbu)} continue
        set overlap [expr {round(0.1 * $dbu)}]
        set bar_tip [expr {abs($macro_edge - $bar_start) < abs($macro_edge - $bar_end) ? $bar_start + $overlap \
          : $bar_end - $overlap}]
        lappend candidates [list $bar_centre $net_name $centre $tip $bar_tip]
      }
    }
  }

  # Joins of the two nets on neighbouring bars would run side by side 0.064 um apart up to their jogs,
  # whose short edges then break M8's wider spacing beside short edges, so of two such joins at one macro
  # side only the lower is made.
  set made {}
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate bar_centre net_name centre tip bar_tip
    set crowded 0
    foreach other [dict get [dict merge [dict create $tip {}] $made] $tip] {
      lassign $other other_net other_centre
      if {$other_net ne $net_name && abs($other_centre - $bar_centre) < $neighbour} { set crowded 1 }
    }
    if {$crowded} {
      incr crowded_joins
      continue
    }
    dict lappend made $tip [list $net_name $bar_centre]
    set wire [lindex [[$block findNet $net_name] getSWires] end]
    odb::dbSBox_create $wire $m8 [expr {$tip - $join_width / 2}] \
      [expr {min($centre - $half_row, $bar_centre - $half_bar)}] [expr {$tip + $join_width / 2}] \
      [expr {max($centre + $half_row, $bar_centre + $half_bar)}] STRIPE
    odb::dbSBox_create $wire $m8 [expr {min($tip, $bar_tip)}] [expr {$bar_centre - $half_bar}] \
      [expr {max($tip, $bar_tip)}] [expr {$bar_centre + $half_bar}] STRIPE
    incr joins
  }
  puts "pdn: $joins joins of rows' M8 straps to macro straps, $skipped bars passed over for a short M8 step,\
    $crowded_joins joins left out beside one of the other net"
}

# Vias where M8 crosses M9 without one
# The grid builder removes the stacks onto a macro's bars under an M9 strap that covers the macro only in
# part, and at several macros that is the strap under a bump. A second pass over the finished wiring puts
# M8 to M9 vias at every crossing of one net still without one, mostly the macros' straps under those
# partial M9 straps and the joins.
if {$m8_m9_crossing_vias} {
  pdngen -reset
  set_voltage_domain -power VDD -ground VSS
  define_pdn_grid -name built -existing
  add_pdn_connect -grid built -layers {M8 M9} -cut_pitch $cut_pitch
  pdngen -failed_via_report $build_dir/pdn_failed_crossing_vias.rpt
}

# More cuts from M5 to M6 in the macros' stacks
# The kit's rule from M5 to M6 is meant for routing and gives a single cut, over half of a stack's
# resistance. Copies of that cut are added along the stack's pads at the stack's cut pitch, where the
# pads below and above enclose them, up to macro_stack_m6_cuts cuts a stack.
if {$macro_stack_m6_cuts > 1} {
  set pitch [expr {round($cut_pitch * $dbu)}]
  set added 0
  foreach net_name {VDD VSS} {
    set pads {}
    set cuts {}
    foreach wire [[$block findNet $net_name] getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] || [set via [$box getBlockVia]] eq "NULL"} continue
        set key [join [$box getViaXY] ,]
        switch -glob [$via getName] {
          via5_6_*_1_1_* { lappend cuts [list $wire $via $box $key] }
          via6_7_* - VIA45_* { dict lappend pads $key [list [$box xMin] [$box xMax]] }
        }
      }
    }
    foreach cut $cuts {
      lassign $cut wire via box key
      if {![dict exists $pads $key] || [llength [dict get $pads $key]] < 2} continue
      lassign [$box getViaXY] x y
      set inside 0
      foreach macro $macro_boxes {
        lassign $macro low_x low_y high_x high_y
        if {$x > $low_x && $x < $high_x && $y > $low_y && $y < $high_y} { set inside 1; break }
      }
      if {!$inside} continue
      set left [tcl::mathfunc::max {*}[lmap pad [dict get $pads $key] { lindex $pad 0 }]]
      set right [tcl::mathfunc::min {*}[lmap pad [dict get $pads $key] { lindex $pad 1 }]]
      set half [expr {([$box xMax] - [$box xMin]) / 2}]
      set count 1
      for {set step 1} {$count < $macro_stack_m6_cuts} {incr step} {
        set placed 0
        foreach offset [list [expr {-$step * $pitch}] [expr {$step * $pitch}]] {
          if {$count >= $macro_stack_m6_cuts} break
          if {$x + $offset - $half < $left || $x + $offset + $half > $right} continue
          odb::dbSBox_create $wire $via [expr {$x + $offset}] $y STRIPE
          incr count
          incr added
          incr placed
        }
        if {!$placed} break
      }
    }
  }
  puts "pdn: $added cuts from M5 to M6 added to the macros' stacks"
}

# Every supply reaches every pin
check_power_grid -net VDD -floorplanning -error_file $build_dir/pdn_VDD.rpt
check_power_grid -net VSS -floorplanning -error_file $build_dir/pdn_VSS.rpt

write_stage pdn
