# Route of release 1.3's nets alone, in a scratch session
# Every other net stands in the scratch DEF as special wiring, which the router holds as it is, so only
# the nets of the edit get wires, and only on the layers that 1.3 may change.
source flow/open.tcl
foreach name {ECO_SCRATCH ECO_ROUTED ECO_LAYERS} {
  if {![info exists ::env($name)]} { error "eco route: $name is not set" }
}
read_def $::env(ECO_SCRATCH)
lassign [split $::env(ECO_LAYERS) -] bottom top

# Route
set_routing_layers -signal $::env(ECO_LAYERS)
global_route -verbose
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $build_dir/eco_route_drc.rpt \
  -droute_end_iter $route_iterations
set report [open $build_dir/eco_route_drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
# The taps' old wiring stands in the scratch as another net, so the router counts it against the new
# wire on the same pin. The final layout is checked whole after the splice.
puts "eco route: $violations violations in the scratch session, see $build_dir/eco_route_drc.rpt"
write_def $::env(ECO_ROUTED)
