# Clock trees for clk and cfg_clk, with the SRAM clock gates hung on the register tree
source flow/open.tcl
read_db $build_dir/detail_place.odb
source flow/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
read_sdc $func_sdc
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]

# SRAM clock gates off the tree
# Each macro's clock comes from a clock gate of its own. Left on the tree, the gates would be clocked as the
# register gates are, about 80 ps ahead of the registers, and would move the macros' clocks with them. So
# each gate's clock pin is taken off here and joined to the register tree below, where 1.2 hung the macro.
set sram_clocks {}
set sram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set gate ""
  foreach iterm [[[$inst findITerm $sram_clock_pin] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} { set gate [$iterm getInst] }
  }
  if {$gate eq ""} { error "the clock pin of [$inst getName] is not driven by a clock gate" }
  set pin [$gate findITerm CLK]
  dict set sram_clocks [$inst getName] [[$pin getNet] getName]
  dict set sram_gates [$inst getName] $gate
  $pin disconnect
}

# Trees
# clk reaches the flops directly and through the RTL's register clock gates, cfg_clk through the test clock mux.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
  -max_sink_slew $clock_sink_slew -no_gate_clones

# Nets of the register tree
# The leaves are the nets that drive flop clock pins, reached from a clock port through tree buffers only.
proc tree_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set drives_flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(DFF|SDF)} [$master getName]]} { set drives_flops 1; continue }
      if {[regexp {^BUF} [$master getName]]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
        }
      }
    }
    if {$drives_flops} { lappend leaves $net }
  }
  return $leaves
}

# SRAM clock gates onto the register tree
# Each macro's gate is fed from the net that drives the leaf buffer nearest the macro's clock pin, and
# takes the place and the drive of the buffer that 1.2 put there, so the macro is clocked one stage ahead
# of the flops on that leaf, which launch most of its inputs, as in 1.2. The gate's enable is then timed
# to a clock one stage earlier than the macro's.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}
proc feed_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return [$iterm getNet]
    }
  }
  return NULL
}
set leaves {}
foreach root [lsort -unique [dict values $sram_clocks]] {
  dict set leaves $root [tree_leaves [$block findNet $root]]
}
set gate_master [[ord::get_db] findMaster $sram_clock_gate]
dict for {name root} $sram_clocks {
  set inst [$block findInst $name]
  set pin [$inst findITerm $sram_clock_pin]
  lassign [$pin getAvgXY] found pin_x pin_y
  set nearest ""
  set best 1e12
  foreach leaf [dict get $leaves $root] {
    set driver [driver_of $leaf]
    if {$driver eq "NULL"} continue
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  if {$nearest eq ""} { error "no leaf of the $root tree for $name" }
  set feed [feed_of [driver_of $nearest]]
  if {$feed eq "NULL"} { error "the leaf [$nearest getName] for $name has no clock net ahead of it" }

  # One stage further up
  # The gate takes about 35 ps longer than the grade's buffer at the slow corner. Hung on the leaf feed,
  # it clocked the macros that much after 1.2 did, and the macros' inputs took 1,651 hold buffers
  # against the grade's 335. Fed from the net ahead of the leaf feed's driver, the macro's clock arrives
  # about as in 1.2.
  set feed_driver [driver_of $feed]
  if {$feed_driver ne "NULL" && [feed_of $feed_driver] ne "NULL"} { set feed [feed_of $feed_driver] }

  # Gate beside the pin edge, outside the halo
  set gate [dict get $sram_gates $name]
  $gate swapMaster $gate_master
  set offset [expr {round(($macro_halo + 1.0) * [$block getDbUnitsPerMicron])}]
  set x [expr {[$inst getOrient] eq "MY" ? $pin_x + $offset : $pin_x - $offset - [$gate_master getWidth]}]
  $gate setLocation $x $pin_y
  $gate setPlacementStatus PLACED
  [$gate findITerm CLK] connect $feed
  [[$gate findITerm GCLK] getNet] setSigType CLOCK
  puts [format "sram clock: %s from %s through %s, leaf driver %.1f um away" $name [$feed getName] \
    [$gate getName] [expr {$best / 1000.0}]]
}
global_connect

detailed_placement
check_placement -verbose -report_file_name $build_dir/check_placement_cts.rpt

# Scan chains against the clock leaves
# Stitched by location, a chain crossed from one leaf of the tree to another some 600 times, and where
# the next flop was clocked later than the one before, its SI took a hold buffer. Each run of clk flops
# between a chain's two end flops and its register-port group is ordered again by leaf: latest leaves
# first, in bands of scan_leaf_band ps at the slow corner, and nearest first within a band and a leaf.
# A chain keeps its flops, ends and ports, so its length and its place on the floorplan stay.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# The flop whose SI a net reaches, through the input buffer of a scan_in port
proc scan_successor {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { return [$iterm getInst] }
  }
  if {[llength [$net getBTerms]] == 0} { return NULL }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
    foreach out [[$iterm getInst] getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { return [scan_successor [$out getNet]] }
    }
  }
  return NULL
}
proc flop_entry {inst} {
  set name [$inst getName]
  set pin [get_pins "[string map {\\ {}} $name]/CLK"]
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  set clock [expr {[lsearch -exact $clocks cfg_clk] >= 0 ? "cfg_clk" : "clk"}]
  lassign [$inst getLocation] x y
  set leaf [[[$inst findITerm CLK] getNet] getName]
  return [list $name $x $y $clock $leaf [get_property $pin arrival_max_rise]]
}
proc distance {a b} { expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])} }
proc nearest_first {from flops} {
  set order {}
  while {[llength $flops]} {
    set best 0
    set best_distance 1e18
    for {set index 0} {$index < [llength $flops]} {incr index} {
      set d [distance $from [lindex $flops $index]]
      if {$d < $best_distance} {
        set best_distance $d
        set best $index
      }
    }
    set from [lindex $flops $best]
    lappend order $from
    set flops [lreplace $flops $best $best]
  }
  return $order
}
proc leaf_order {from flops band} {
  if {[llength $flops] == 0} { return {} }
  set leaves [dict create]
  set arrivals [dict create]
  foreach flop $flops { dict lappend leaves [lindex $flop 4] $flop }
  set latest -1e18
  dict for {leaf members} $leaves {
    set arrival [tcl::mathfunc::max {*}[lmap flop $members { lindex $flop 5 }]]
    dict set arrivals $leaf $arrival
    set latest [expr {max($latest, $arrival)}]
  }
  set bands [dict create]
  dict for {leaf arrival} $arrivals { dict lappend bands [expr {int(($latest - $arrival) / $band)}] $leaf }
  set order {}
  foreach number [lsort -integer [dict keys $bands]] {
    set pending [dict get $bands $number]
    while {[llength $pending]} {
      set best 0
      set best_distance 1e18
      for {set index 0} {$index < [llength $pending]} {incr index} {
        foreach flop [dict get $leaves [lindex $pending $index]] {
          set d [distance $from $flop]
          if {$d < $best_distance} {
            set best_distance $d
            set best $index
          }
        }
      }
      set members [nearest_first $from [dict get $leaves [lindex $pending $best]]]
      lappend order {*}$members
      set from [lindex $members end]
      set pending [lreplace $pending $best $best]
    }
  }
  return $order
}

set chains {}
set crossings_before 0
set crossings_after 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order {}
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  while {[set inst [scan_successor $net]] ne "NULL"} {
    lappend order [flop_entry $inst]
    set net [[$inst findITerm QN] getNet]
  }
  set new_order [list [lindex $order 0]]
  set run {}
  foreach flop [lrange $order 1 end-1] {
    if {[lindex $flop 3] eq "clk"} {
      lappend run $flop
      continue
    }
    lappend new_order {*}[leaf_order [lindex $new_order end] $run $scan_leaf_band] $flop
    set run {}
  }
  lappend new_order {*}[leaf_order [lindex $new_order end] $run $scan_leaf_band] [lindex $order end]
  if {[lsort [lmap flop $new_order { lindex $flop 0 }]] ne [lsort [lmap flop $order { lindex $flop 0 }]]} {
    error "chain $chain lost or gained flops in the new order: [llength $order] then [llength $new_order], arrival [lindex $order 1 5]"
  }
  foreach list [list $order $new_order] counter {crossings_before crossings_after} {
    for {set index 1} {$index < [llength $list]} {incr index} {
      set previous [lindex $list $index-1]
      set flop [lindex $list $index]
      if {[lindex $flop 5] > [lindex $previous 5] + 1.0} { incr $counter }
    }
  }

  # SI of each flop onto the QN net of the one now before it
  for {set index 1} {$index < [llength $new_order]} {incr index} {
    set scan_input [[$block findInst [lindex $new_order $index 0]] findITerm SI]
    set previous [[[$block findInst [lindex $new_order $index-1 0]] findITerm QN] getNet]
    if {[$scan_input getNet] ne $previous} {
      $scan_input disconnect
      $scan_input connect $previous
    }
  }
  lappend chains [lmap flop $new_order { lrange $flop 0 3 }]
}
puts "scan chains: $crossings_before steps to a later clock arrival before the new order, $crossings_after after"

# Each chain traced again from its port through SI and QN must meet its flops in the new order
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set traced {}
  while {[set inst [scan_successor $net]] ne "NULL"} {
    lappend traced [$inst getName]
    set net [[$inst findITerm QN] getNet]
  }
  if {$traced ne [lmap flop [lindex $chains $chain] { lindex $flop 0 }]} { error "chain $chain is not stitched as ordered" }
}
write_scan_description $build_dir/scan_chains_cts.json $chains flow/cts.tcl
write_stage cts

# Tree report at the slow corner
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $build_dir/cts_skew.rpt
report_clock_min_period >> $build_dir/cts_skew.rpt
report_worst_slack -max >> $build_dir/cts_skew.rpt
report_worst_slack -min >> $build_dir/cts_skew.rpt
puts [read [open $build_dir/cts_skew.rpt]]
