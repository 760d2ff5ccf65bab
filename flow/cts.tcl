# Clock trees for clk and cfg_clk, with the SRAM clock pins hung on the register tree
source flow/open.tcl
read_db $build_dir/detail_place.odb
source flow/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
read_sdc $func_sdc
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]

# SRAM clock pins off the tree
# The tree builder gives macros a tree of their own, which clocks them ahead of the flops around them, so
# hold repair would pad every macro input. Their pins are taken off and joined to the register tree below.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm $sram_clock_pin]
  dict set sram_clocks [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}

# Trees
# clk reaches the flops directly and through the RTL's 704 clock gates, cfg_clk through the test clock mux.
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

# SRAM clock pins onto the register tree
# Each macro takes the leaf net whose driver is nearest its clock pin, so it is clocked with the flops
# around it. That driver is then made the tree's strongest buffer, because the macro pin and its wire
# slowed the edges at every flop of a BUFx4f leaf past the 60 ps that the clock check allows at TT.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}
set leaves {}
foreach root [lsort -unique [dict values $sram_clocks]] {
  dict set leaves $root [tree_leaves [$block findNet $root]]
}
dict for {name root} $sram_clocks {
  set pin [[$block findInst $name] findITerm $sram_clock_pin]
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
  $pin connect $nearest
  [driver_of $nearest] swapMaster [[ord::get_db] findMaster [lindex $clock_buffers end]]
  puts [format "sram clock: %s on %s, driver %.1f um away" $name [$nearest getName] [expr {$best / 1000.0}]]
}

detailed_placement
check_placement -verbose -report_file_name $build_dir/check_placement_cts.rpt
write_stage cts

# Tree report at the slow corner
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $build_dir/cts_skew.rpt
report_clock_min_period >> $build_dir/cts_skew.rpt
report_worst_slack -max >> $build_dir/cts_skew.rpt
report_worst_slack -min >> $build_dir/cts_skew.rpt
puts [read [open $build_dir/cts_skew.rpt]]
