# Timing-driven global placement and electrical repair
source flow/open.tcl
read_db $build_dir/scan.odb
source flow/rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Constraints must match and cover the design
# A name that matches nothing is only a warning in the timer, so the messages of the read are kept and
# searched. check_setup then finds unconstrained endpoints, unclocked registers and loops.
with_output_to_variable sdc_messages { read_sdc $func_sdc }
puts $sdc_messages
if {[regexp -line {^\[?WARNING.*} $sdc_messages found]} {
  error "constraints: $found"
}
check_setup -verbose > $build_dir/check_setup.rpt
set report [read [open $build_dir/check_setup.rpt]]
if {[string trim $report] ne ""} {
  puts $report
  error "constraints leave part of the design untimed, see $build_dir/check_setup.rpt"
}

# Global placement
global_placement -timing_driven -density $place_density -random_seed $place_seed

# Slew and load repair
# The functional constraints hold scan_en at 0, and the repair leaves a net under case analysis alone.
# The case is lifted for the repair, so that scan_en gets its buffer tree like every other wide net.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports scan_en]

# scan_en reaches every scan flop through a buffer tree
set scan_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops }
}
set scan_enable_loads 0
set scan_enable_fanout 0
set pending [list [[ord::get_db_block] findNet scan_en]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set fanout 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr fanout
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SE"} {
      incr scan_enable_loads
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      # Only the tree's own buffers and inverters are followed; clock gates end it.
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
      }
    }
  }
  set scan_enable_fanout [expr {max($scan_enable_fanout, $fanout)}]
}
puts "scan_en: $scan_enable_loads scan enable pins, largest fanout $scan_enable_fanout"
if {$scan_enable_loads != $scan_flops || $scan_enable_fanout > $scan_enable_max_fanout} {
  error "scan_en reaches $scan_enable_loads of $scan_flops scan flops and drives up to $scan_enable_fanout loads on one net"
}
write_stage global_place

# Timing after global placement, ideal clocks
estimate_parasitics -placement
report_worst_slack -max > $build_dir/global_place_timing.rpt
report_tns >> $build_dir/global_place_timing.rpt
report_design_area >> $build_dir/global_place_timing.rpt
puts [read [open $build_dir/global_place_timing.rpt]]
