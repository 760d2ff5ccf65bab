# Scan stitching by location after global placement
source flow/open.tcl
read_db $build_dir/global_place.odb

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Flops behind a clock net, through buffers, inverters, clock gates and the test clock mux
proc clocked_flops {net} {
  set flops {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(DFF|SDF)} $master]} {
        if {$pin eq "CLK"} { dict set flops [$inst getName] 1 }
        continue
      }
      if {[[$inst getMaster] isBlock]} continue
      if {[string match ICG* $master] && $pin ne "CLK"} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
      }
    }
  }
  return $flops
}

# Clock domains
# cfg_clk reaches the register-port flops only through the test clock mux, whose other input is clk, so
# tracing from clk finds them as well. A flop that cfg_clk reaches belongs to cfg_clk.
set cfg_flops [clocked_flops [[$block findBTerm cfg_clk] getNet]]
set clk_flops [clocked_flops [[$block findBTerm clk] getNet]]

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {[in_synchronizer $inst]} { error "$name is a scan flop inside a synchronizer" }
  if {[dict exists $cfg_flops $name]} {
    set domain cfg_clk
  } elseif {[dict exists $clk_flops $name]} {
    set domain clk
  } else {
    error "$name is reached by neither clk nor cfg_clk"
  }
  set box [$inst getBBox]
  lappend flops [list $name [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $domain]
}
set flop_count [llength $flops]
set cfg_count [llength [lsearch -all -index 3 $flops cfg_clk]]
puts "scan stitch: $flop_count scan flops, $cfg_count of them on cfg_clk"

# Chains by location
# The core is cut into vertical strips of equal flop count, one chain each, numbered from the west.
# A chain runs south from the north edge through the west half of its strip and back north through the
# east half, row band by row band and alternating in x, so both of its ends lie under the north edge
# where its ports are.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band [expr {4 * $row_height}]
set flops [lsort -integer -index 1 $flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $flop_count / $scan_chains}]
  set last [expr {($chain + 1) * $flop_count / $scan_chains - 1}]
  set strip [lrange $flops $first $last]
  set middle [expr {[llength $strip] / 2}]
  set order {}
  foreach half [list [lrange $strip 0 $middle-1] [lrange $strip $middle end]] direction {south north} {
    set keyed {}
    foreach flop $half {
      set row [expr {int([lindex $flop 2] / $band)}]
      set x [lindex $flop 1]
      set along [expr {($row % 2) ? -$x : $x}]
      set row [expr {$direction eq "south" ? -$row : $row}]
      lappend keyed [list $row $along $flop]
    }
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend order [lindex $item 2]
    }
  }

  # The register-port flops of a chain are taken together where the first of them stands. In shift they
  # are clocked from clk through the test clock mux, later than their neighbours, so each crossing between
  # the two groups is a hold risk, and grouping leaves two of them a chain.
  set first_cfg [lsearch -exact -index 3 $order cfg_clk]
  if {$first_cfg >= 0} {
    set cfg_group [lsearch -all -inline -exact -index 3 $order cfg_clk]
    set others [lsearch -all -inline -not -exact -index 3 $order cfg_clk]
    set order [concat [lrange $others 0 $first_cfg-1] $cfg_group [lrange $others $first_cfg end]]
  }

  # A chain must not end on a cfg_clk flop. In functional mode scan_out is timed on clk, so such a flop
  # would drive it across an unlisted crossing. The nearest clk flop is taken to the end instead, and the
  # start of the chain is treated alike so that scan_in also meets a clk flop first.
  foreach side {end start} {
    if {$side eq "start"} { set order [lreverse $order] }
    set position [expr {[llength $order] - 1}]
    while {$position >= 0 && [lindex $order $position 3] ne "clk"} { incr position -1 }
    if {$position < 0} { error "chain $chain holds no clk flop" }
    set order [concat [lreplace $order $position $position] [list [lindex $order $position]]]
    if {$side eq "start"} { set order [lreverse $order] }
  }
  lappend chains $order
}

# Scan ports over their chains
# The floorplan placed the scan ports before any net reached them, so they stand together in a corner.
# Each one moves to the north edge above its chain's end, on the layer and size it already has.
# A pin that lands next to another port is stepped along the edge one pitch at a time until a free
# track separates it from every other pin of its layer, as the floorplan's pin placement leaves them.
set top_y [expr {double([[$block getDieArea] yMax]) / $units}]
proc pin_box {name} {
  global block
  return [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
}
proc pin_clear {name} {
  global block
  set box [pin_box $name]
  set layer [$box getTechLayer]
  set gap [$layer getPitch]
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] eq $name} continue
    foreach bpin [$bterm getBPins] {
      foreach other [$bpin getBoxes] {
        if {[$other getTechLayer] ne $layer} continue
        if {[$other xMin] < [$box xMax] + $gap && [$box xMin] < [$other xMax] + $gap &&
            [$other yMin] < [$box yMax] + $gap && [$box yMin] < [$other yMax] + $gap} { return 0 }
      }
    }
  }
  return 1
}
proc move_port {name x} {
  global units top_y
  set box [pin_box $name]
  set layer [$box getTechLayer]
  set size [list [expr {double([$box xMax] - [$box xMin]) / $units}] [expr {double([$box yMax] - [$box yMin]) / $units}]]
  set pitch [$layer getPitch]
  foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
    set location [list [expr {double($x + $step * $pitch) / $units}] $top_y]
    place_pin -pin_name $name -layer [$layer getName] -location $location -pin_size $size -force_to_die_boundary
    if {[pin_clear $name]} return
  }
  error "no free track for $name near x = [expr {double($x) / $units}] um"
}
# Ports copied from an earlier release's abstract stay where they are. Its chains were numbered from the
# west as these are, so each chain still ends under its own ports.
if {$pin_lef eq ""} {
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    move_port scan_in\[$chain\] [lindex $chains $chain 0 1]
    move_port scan_out\[$chain\] [lindex $chains $chain end 1]
  }
}

# Stitching
# Each SI leaves its D net for the QN net of the flop before it. A buffer that repair put on a D net
# only for SI drives nothing afterwards and is removed, with any buffers that fed only it.
set freed {}
set created 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set previous [[$block findBTerm scan_in\[$chain\]] getNet]
  foreach flop [lindex $chains $chain] {
    set inst [$block findInst [lindex $flop 0]]
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      lappend freed [[$scan_input getNet] getName]
      $scan_input disconnect
    }
    $scan_input connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${chain}_[incr created]"]
      $output connect $previous
    }
  }

  # scan_out is driven by a port buffer whose input the synthesis tied low
  set port_net [[$block findBTerm scan_out\[$chain\]] getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
    error "scan_out\[$chain\] is not driven by a buffer"
  }
  set buffer_input [$driver findITerm A]
  lappend freed [[$buffer_input getNet] getName]
  $buffer_input disconnect
  $buffer_input connect $previous

  # The port buffer goes next to the port, under the north edge, for detailed placement to settle.
  set pin_box [[lindex [[$block findBTerm scan_out\[$chain\]] getBPins] 0] getBBox]
  $driver setLocation [expr {max([$core xMin], min([$pin_box xMin], [$core xMax] - 2 * $units))}] \
    [expr {[$core yMax] - round(0.540 * $units)}]
  $driver setPlacementStatus PLACED
}

set removed 0
set freed [lsort -unique $freed]
for {set next 0} {$next < [llength $freed]} {incr next} {
  set net [$block findNet [lindex $freed $next]]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
  }
  if {$loads || $driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} continue
  set input_net [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
  if {$input_net ne "NULL"} { lappend freed [$input_net getName] }
}
puts "scan stitch: $removed buffers that fed only SI pins removed"

# Check the chains as built
# Each chain is walked from its scan_in through SI and QN pins only, and must meet its flops in order
# and then the port buffer of its own scan_out.
set seen 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  foreach flop [lindex $chains $chain] {
    set inputs {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} { lappend inputs [[$iterm getInst] getName] }
    }
    if {$inputs ne [list [lindex $flop 0]]} {
      error "chain $chain: net [$net getName] reaches SI of {$inputs}, not [lindex $flop 0]"
    }
    set net [[$block findInst [lindex $flop 0]] findITerm QN]
    set net [$net getNet]
    incr seen
  }
  set ends {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "A"} {
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal]} {
          foreach bterm [[$out getNet] getBTerms] { lappend ends [$bterm getName] }
        }
      }
    }
  }
  if {[lsearch -exact $ends scan_out\[$chain\]] < 0} { error "chain $chain does not reach scan_out\[$chain\]" }
  if {[lindex $chains $chain end 3] ne "clk" || [lindex $chains $chain 0 3] ne "clk"} {
    error "chain $chain starts or ends on a cfg_clk flop"
  }
}
if {$seen != $flop_count} { error "chains hold $seen of $flop_count scan flops" }

# Clock gates take scan_en on their test enable
# scan_en is followed through its buffer tree, counting inversions, to the SE pin of every clock gate.
set gate_count 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { incr gate_count }
}
set gates_enabled 0
set pending [list [list [[$block findBTerm scan_en] getNet] 0]]
while {[llength $pending]} {
  lassign [lindex $pending end] net inverted
  set pending [lrange $pending 0 end-1]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "SE" && !$inverted} {
      incr gates_enabled
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set flip [string match INV* $master]
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend pending [list [$out getNet] [expr {$inverted ^ $flip}]]
        }
      }
    }
  }
}
puts "scan stitch: $gates_enabled of $gate_count clock gates take scan_en on SE"
if {$gates_enabled != $gate_count} { error "clock gates without scan_en on their test enable" }

# Scan description for test integration
# Every scan flop inverts (SDFH has only QN), so the flop at position p, counted from 0 at scan_in,
# holds scan_in inverted p times, and scan_out shows scan_in inverted once per flop of the chain.
write_scan_description $build_dir/scan_chains.json $chains flow/scan_stitch.tcl
set lengths [lmap order $chains { llength $order }]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "scan stitch: $scan_chains chains of $shortest to $longest flops, description in $build_dir/scan_chains.json"

write_stage scan_stitch
