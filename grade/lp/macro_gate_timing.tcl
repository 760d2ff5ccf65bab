# Setup at the macro gates' enables (SS) and hold at the ITag macros' write data (FF), before routing
# The repaired tree is routed globally, as the routing stage does first, and timed on those estimates.
source flow/open.tcl
read_db $build_dir/cts_repair.odb
source flow/rc.tcl
set_wire_rc -clock -layer $clock_wire_layer
read_modes
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route
estimate_parasitics -global_routing
set_mode func

set out [open $::env(GATE_TIMING_OUT) w]
puts $out [format "%-44s %12s %12s %12s" "macro gate" "setup (ps)" "gate clock" "macro clock"]
proc pin_of {cell name} {
  return [get_pins -of_objects $cell -filter "lib_pin_name == $name"]
}
foreach cell [get_cells -hierarchical *u_macro_gate.u_cell] {
  set path [find_timing_paths -path_delay max -scenes func_slow -to [pin_of $cell ENA]]
  set slack [expr {[llength $path] ? [format %.1f [get_property [lindex $path 0] slack]] : "none"}]
  set gate_clock [format %.1f [get_property [pin_of $cell CLK] arrival_max_rise]]
  set loads [get_pins -of_objects [get_nets -of_objects [pin_of $cell GCLK]] -filter "direction == input"]
  if {[llength $loads] != 1} { error "[get_full_name $cell] drives [llength $loads] pins, its macro's clock alone expected" }
  set macro_clock [format %.1f [get_property [lindex $loads 0] arrival_max_rise]]
  puts $out [format "%-44s %12s %12s %12s" [get_full_name $cell] $slack $gate_clock $macro_clock]
}

puts $out ""
puts $out [format "%-44s %12s" "ITag macro" "hold at wd_in, worst (ps)"]
foreach macro [get_cells -hierarchical g_itag_ram*.u_macro] {
  set path [find_timing_paths -path_delay min -scenes func_fast -to [get_pins -of_objects $macro -filter "lib_pin_name =~ wd_in*"]]
  set slack [expr {[llength $path] ? [format %.1f [get_property [lindex $path 0] slack]] : "none"}]
  puts $out [format "%-44s %12s" [get_full_name $macro] $slack]
}
close $out
puts [read [open $::env(GATE_TIMING_OUT)]]
