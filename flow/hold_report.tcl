# Hold endpoints and hold buffers by class of endpoint
# usage: make hold-report (HOLD_STAGE=cts|cts_repair|final, HOLD_OUT=FILE)
# cts reads the tree before any repair, with placement estimates. cts_repair routes the repaired tree
# globally, as the next stage does before its own hold repair, and reads the routes' estimates. final reads
# the routed layout with its parasitics.
source flow/open.tcl
set stage $::env(HOLD_STAGE)
set out [open $::env(HOLD_OUT) w]
if {$stage eq "final"} {
  read_db $build_dir/final/$design.odb
} else {
  read_db $build_dir/$stage.odb
}
source flow/rc.tcl
set_wire_rc -clock -layer $clock_wire_layer
read_modes
if {$stage eq "final"} {
  read_spef $build_dir/final/slow.spef
} elseif {$stage eq "cts_repair"} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $route_adjustment
  global_route
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# Register-port domain
set_mode func
set cfg_flops {}
foreach cell [all_registers -clock cfg_clk -cells] { dict set cfg_flops [get_full_name $cell] 1 }

proc instance_of {pin_name} {
  return [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
}
proc master_of {inst_name} {
  set cell [get_cells -quiet $inst_name]
  if {[llength $cell] == 0} { return "" }
  return [get_property $cell ref_name]
}

# Start of a path: the clock pin of the launching register or macro, or an input port
proc start_of {pins} {
  global block
  foreach pin [lreverse $pins] {
    set name [get_full_name $pin]
    set inst_name [instance_of $name]
    if {$inst_name eq ""} {
      if {[lsearch -exact {clk cfg_clk} $name] < 0} { return $name }
      continue
    }
    set master [master_of $inst_name]
    if {[regexp {^(DFF|SDF)} $master] && [string match */CLK $name]} { return $name }
    if {[string match fakeram* $master] && [string match */clk $name]} { return $name }
  }
  return [get_full_name [lindex $pins end]]
}

# Clock net at a flop
proc leaf_of {pin_name} {
  set pin [get_pins -quiet "[instance_of $pin_name]/CLK"]
  if {[llength $pin] == 0} { return "" }
  return [get_full_name [get_nets -of_objects $pin]]
}

# Class of a hold check, from its end pin and start pin
proc hold_class {end_pin start_pin} {
  global cfg_flops block
  set end_inst [instance_of $end_pin]
  set start_inst [instance_of $start_pin]
  if {$end_inst eq ""} { return output_port }
  if {[string match fakeram* [master_of $end_inst]]} { return sram_input }
  if {[string match */SI $end_pin]} { return scan_shift }
  if {[string match */SE $end_pin]} { return scan_enable }
  if {[regexp {/(SETN|RESETN)$} $end_pin]} { return reset }
  if {$start_inst eq ""} { return input_port }
  if {[dict exists $cfg_flops $end_inst] != [dict exists $cfg_flops $start_inst]} { return register_port_crossing }
  if {[dict exists $cfg_flops $end_inst]} { return register_port }
  if {[string match fakeram* [master_of $start_inst]]} { return sram_output }
  return functional
}

set classes {sram_input sram_output scan_shift scan_shift_across_leaves scan_enable reset register_port_crossing register_port input_port
             output_port functional}

# Endpoints that need hold repair, by scene
puts $out "# endpoints with hold slack under the repair margin of $hold_margin ps, stage $stage"
puts $out [format "%-12s %-24s %8s %10s" scene class count "worst_ps"]
foreach scene {func_fast shift_fast func_slow shift_slow} {
  set count [dict create]
  set worst [dict create]
  foreach path_end [find_timing_paths -path_delay min -group_path_count 200000 -endpoint_path_count 1 \
                      -slack_max $hold_margin -scenes $scene] {
    set pins [[$path_end path] pins]
    set start [start_of $pins]
    set class [hold_class [get_full_name [lindex $pins 0]] $start]
    if {$class eq "scan_shift" && [leaf_of $start] ne [leaf_of [get_full_name [lindex $pins 0]]]} {
      set class scan_shift_across_leaves
    }
    set slack [expr {[$path_end slack] * 1e12}]
    dict incr count $class
    if {![dict exists $worst $class] || $slack < [dict get $worst $class]} { dict set worst $class $slack }
  }
  foreach class $classes {
    if {![dict exists $count $class]} continue
    puts $out [format "%-12s %-24s %8d %10.1f" $scene $class [dict get $count $class] [dict get $worst $class]]
  }
}

# Hold buffers by the class of the worst hold path through each, at the fast corner in either mode
set buffers [dict create]
set table [open $::env(HOLD_OUT).buffers w]
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  set out_pin ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set out_pin "[$inst getName]/[[$iterm getMTerm] getName]" }
  }
  set class unknown
  set best 1.0
  set end ""
  foreach scene {func_fast shift_fast} {
    set found [find_timing_paths -path_delay min -through [get_pins $out_pin] -group_path_count 1 -scenes $scene]
    if {[llength $found] == 0} continue
    set path_end [lindex $found 0]
    if {[$path_end slack] < $best} {
      set best [$path_end slack]
      set pins [[$path_end path] pins]
      set end [get_full_name [lindex $pins 0]]
      set start [start_of $pins]
      set class [hold_class $end $start]
      if {$class eq "scan_shift" && [leaf_of $start] ne [leaf_of $end]} { set class scan_shift_across_leaves }
    }
  }
  dict incr buffers $class
  puts $table [format "%s\t%s\t%s\t%.1f" [$inst getName] $class $end [expr {$best * 1e12}]]
}
close $table
puts $out "# hold buffers by the class of the worst hold path through each, stage $stage"
set total 0
foreach class [concat $classes unknown] {
  if {![dict exists $buffers $class]} continue
  puts $out [format "buffers %-24s %8d" $class [dict get $buffers $class]]
  incr total [dict get $buffers $class]
}
puts $out [format "buffers %-24s %8d" total $total]
close $out
