# ECO on the routed database of the release before: new cones, swept logic, spares, placement and route
source flow/open.tcl
foreach name {ECO_START ECO_CONE ECO_SPARES} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} { error "eco: $name is not set or missing" }
}
read_db $::env(ECO_START)
source flow/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
source $::env(ECO_CONE)
source $::env(ECO_SPARES)
read_modes
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Figures of the start
remove_fillers
set start_cells [llength [$block getInsts]]
set start_masters [dict create]
foreach inst [$block getInsts] {
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}
set report [open $build_dir/eco_start_cells.txt w]
puts $report [join [lsort [dict keys $start_masters]] \n]
close $report
global_route -start_incremental

# Database names keep an escape before each bracket of an instance name.
proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
  if {$inst eq "NULL"} { error "eco: no instance $name" }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: no pin $pin on [$inst getName]" }
  return $iterm
}

set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL"} { dict set touched [$net getName] 1 }
}

proc new_net {name} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} { error "eco: net $name exists" }
  touch $net
  return $net
}

# A leaf of a cone: the net at a register or macro pin, or the net behind an input port's buffer
proc leaf_net {leaf} {
  global leaf_nets
  if {[dict exists $leaf_nets $leaf]} { return [dict get $leaf_nets $leaf] }
  set block [ord::get_db_block]
  switch [lindex $leaf 0] {
    instance {
      set iterm [find_iterm [find_inst [lindex $leaf 1]] [lindex $leaf 2]]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [new_net "eco_leaf_[dict size $leaf_nets]"]
        $iterm connect $net
      }
    }
    port {
      set bterm [$block findBTerm [lindex $leaf 1]]
      if {$bterm eq "NULL"} { error "eco: no port [lindex $leaf 1]" }
      set net [$bterm getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set buffer [[lindex $loads 0] getInst]
        set net [[find_iterm $buffer Y] getNet]
      }
    }
    default { error "eco: leaf $leaf not handled" }
  }
  dict set leaf_nets $leaf $net
  return $net
}
set leaf_nets [dict create]

# Buffers, delay cells and inverter-free repair cells that the trace back from a port passes
proc is_buffer {inst} { regexp {^(BUF|HB)} [[$inst getMaster] getName] }

proc output_iterms {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { lappend outputs $iterm }
  }
  return $outputs
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Points: each cone root takes the place of the old logic
set new_nets [dict create]
set sweep_seeds {}
foreach point $eco_points {
  lassign $point kind where root
  if {[lindex $root 0] ne "new"} { error "eco: point $where is driven by a leaf, not by a cone" }
  switch $kind {
    register {
      regexp {^(.*)/([^/]+)$} $where -> inst_name pin
      set iterm [find_iterm [find_inst $inst_name] $pin]
      set old [$iterm getNet]
      touch $old
      $iterm disconnect
      set net [new_net "eco_[string map {[ _ ] _ . _ / _ $ _} $inst_name]_$pin"]
      $iterm connect $net
      if {$old ne "NULL" && [llength [$old getITerms]] == 1} {
        lappend sweep_seeds [[net_driver $old] getInst]
      }
    }
    output {
      set bterm [$block findBTerm $where]
      if {$bterm eq "NULL"} { error "eco: no port $where" }
      set net [$bterm getNet]
      set driver [net_driver $net]
      while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
        set net [[find_iterm [$driver getInst] A] getNet]
        set driver [net_driver $net]
      }
      if {$driver eq "NULL"} { error "eco: no logic drives port $where" }
      touch $net
      lappend sweep_seeds [$driver getInst]
      $driver disconnect
    }
  }
  dict set new_nets [lindex $root 1] $net
  puts "eco: point $kind $where on net [$net getName]"
}

# Cone cells under new names, their inner nets new
set eco_insts {}
foreach cell $eco_cells {
  lassign $cell name master_name connections
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "eco: no master $master_name" }
  set inst [odb::dbInst_create $block $master $name]
  lappend eco_insts $inst
  foreach {pin key} $connections {
    if {[lindex $key 0] eq "new"} {
      set inner [lindex $key 1]
      if {![dict exists $new_nets $inner]} {
        dict set new_nets $inner [new_net "eco_n[dict size $new_nets]"]
      }
      set net [dict get $new_nets $inner]
    } else {
      set net [leaf_net $key]
    }
    touch $net
    [find_iterm $inst $pin] connect $net
  }
}
puts "eco: [llength $eco_insts] cone cells, [dict size $leaf_nets] leaves"

# Sweep
# Logic whose outputs reach nothing goes, back from the old drivers, up to registers, macros and ports.
proc is_kept {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return 1 }
  return [regexp {^(DFF|SDF|DHL|DLL|ICG|TAPCELL)} [$master getName]]
}

proc is_dead {inst} {
  foreach iterm [output_iterms $inst] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} { return 0 }
  }
  return 1
}

set swept {}
set destroyed [dict create]
set pending $sweep_seeds
while {[llength $pending]} {
  set inst [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $destroyed $inst] || [is_kept $inst] || ![is_dead $inst]} continue
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    touch $net
    if {![$iterm isOutputSignal]} { lappend inputs $net }
  }
  lappend swept [$inst getName]
  dict set destroyed $inst 1
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set driver [net_driver $net]
    if {$driver ne "NULL"} { lappend pending [$driver getInst] }
  }
}
# Nets left with no pin at all
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
  }
}
puts "eco: [llength $swept] cells swept"
set report [open $build_dir/eco_swept.txt w]
puts $report [join [lsort $swept] \n]
close $report

# Spares
# Each group is tied low through its own tie cell, outputs open, and kept from optimization. The flop's
# clock, data, scan input and enable are tied, so it loads no clock net and joins no chain.
set spare_kinds {
  nand2 NAND2x1_ASAP7_75t_R nor2 NOR2x1_ASAP7_75t_R and2 AND2x2_ASAP7_75t_R or2 OR2x2_ASAP7_75t_R
  ao22 AO22x1_ASAP7_75t_R oa21 OA21x2_ASAP7_75t_R xor2 XOR2x1_ASAP7_75t_R inv1 INVx1_ASAP7_75t_R
  inv2 INVx2_ASAP7_75t_R buf2 BUFx2_ASAP7_75t_R flop SDFHx1_ASAP7_75t_R tielo TIELOx1_ASAP7_75t_R
}
set spare_insts {}
set spare_points [dict create]
foreach group $spare_groups {
  lassign $group number x y
  set prefix [format "spare_g%02d" $number]
  set tie_net [new_net ${prefix}_tie]
  foreach {kind master_name} $spare_kinds {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${prefix}_$kind]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      if {$kind eq "tielo" || ![$iterm isOutputSignal]} { $iterm connect $tie_net }
    }
    $inst setDoNotTouch 1
    lappend spare_insts $inst
    dict set spare_points $inst [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  }
  $tie_net setDoNotTouch 1
}
puts "eco: [llength $spare_insts] spare cells in [llength $spare_groups] groups"

# First places of the cone cells
# Each new cell goes to the mean of the pins it connects to, a few rounds over, and the legalizer then
# finds free sites near there with every older cell locked.
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set positions [dict create]
foreach inst $eco_insts { dict set positions $inst {} }
for {set round 0} {$round < 30} {incr round} {
  foreach inst $eco_insts {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set others [$net getITerms]
      if {[llength $others] > 24} { set others [list [net_driver $net]] }
      foreach other $others {
        if {$other eq "NULL"} continue
        set cell [$other getInst]
        if {$cell eq $inst} continue
        if {[dict exists $positions $cell]} {
          set place [dict get $positions $cell]
          if {$place eq ""} continue
        } else {
          set place [center $cell]
        }
        set sum_x [expr {$sum_x + [lindex $place 0]}]
        set sum_y [expr {$sum_y + [lindex $place 1]}]
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count} { dict set positions $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
  }
}
foreach inst $eco_insts {
  set place [dict get $positions $inst]
  if {$place eq ""} { error "eco: no place found for [$inst getName]" }
  $inst setLocation {*}$place
  $inst setPlacementStatus PLACED
}
dict for {inst place} $spare_points {
  $inst setLocation {*}$place
  $inst setPlacementStatus PLACED
}

# Legalization of the new cells alone
proc new_cells {} {
  global start_masters
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $start_masters [$inst getName]]} { lappend cells $inst }
  }
  return $cells
}

proc place_new_cells {} {
  set is_new [dict create]
  foreach inst [new_cells] { dict set is_new $inst 1 }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $is_new $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
}
place_new_cells

# Repair of the new logic
# The cone comes from synthesis without wires, and some of it spans the block (the status word reads
# the port valids at the west edge). Older cells are held, so only new cells are sized and buffered.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $start_masters [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
foreach inst $held { $inst setDoNotTouch 0 }
place_new_cells
check_placement -verbose -report_file_name $build_dir/check_placement_eco.rpt
global_connect
set new_insts [new_cells]

# Every net whose pins changed or moved is routed again.
foreach inst $new_insts {
  foreach iterm [$inst getITerms] { touch [$iterm getNet] }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
puts "eco: $rerouted nets routed again"
global_route -end_incremental

# Route
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $build_dir/route_drc.rpt \
  -droute_end_iter $route_iterations
set report [open $build_dir/route_drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
if {$violations} { error "eco route: $violations violations left, see $build_dir/route_drc.rpt" }
check_antennas -report_file $build_dir/antenna.rpt

# Figures of the change
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_masters $name] && [dict get $start_masters $name] ne [[$inst getMaster] getName]} { incr resized }
}
set report [open $build_dir/eco_figures.txt w]
puts $report "cells_start $start_cells"
puts $report "cone_cells [llength $eco_insts]"
puts $report "cone_cells_after_repair [expr {[llength $new_insts] - [llength $spare_insts]}]"
puts $report "spare_cells [llength $spare_insts]"
puts $report "spare_groups [llength $spare_groups]"
puts $report "cells_swept [llength $swept]"
puts $report "cells_resized $resized"
puts $report "nets_rerouted $rerouted"
puts $report "cells_end [llength [$block getInsts]]"
close $report
write_stage detail_route

# Parasitics for the hold repair that follows
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/detail_route.spef

# Timing on extracted wires
read_spef $build_dir/detail_route.spef
report_scenes $build_dir/detail_route_timing.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
