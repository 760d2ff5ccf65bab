# Liberty model against the routed block: setup and hold of some inputs and clock-to-output of some
# outputs, in a session of one corner (KIND flat or model)
# Each port alone gets a delay of 0 outside, on clk or, for the register port, cfg_clk. Clock uncertainty
# is set to 0, so the figures are those of the block and its derates alone.
set kind $::env(KIND)
if {$kind eq "flat"} {
  source flow/handoff_open.tcl
} elseif {$kind eq "model"} {
  source [expr {[info exists ::env(LAYOUT_SETTINGS)] ? $::env(LAYOUT_SETTINGS) : "flow/settings.tcl"}]
  set handoff_dir $::env(HANDOFF_DIR)
  set corner $::env(CORNER)
  read_lef $tech_lef
  read_lef $handoff_dir/$design.lef
  read_liberty $handoff_dir/${design}_$corner.lib
  read_verilog $handoff_dir/compare/wrapper.v
  link_design ${design}_top
} else {
  error "KIND must be flat or model, not $kind"
}
read_sdc $handoff_dir/work/func_${corner}_model.sdc
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
foreach clock {clk cfg_clk} {
  unset_input_delay -clock $clock [all_inputs]
  unset_output_delay -clock $clock [all_outputs]
}

# Ports of each interface
set inputs {iommu_cmd_valid iommu_cmd_data[0] iommu_cmd_data[127] iommu_snoop_valid iommu_snoop_data[0] iommu_cpl_ready
  rp_desc_ready rp_cpl_valid rp_cpl_data[0] rp_cpl_data[50] reg_req reg_write reg_addr[0] reg_wdata[0]}
set outputs {iommu_cmd_ready iommu_cpl_valid iommu_cpl_data[0] iommu_snoop_ready rp_desc_valid rp_desc_data[0]
  rp_desc_data[126] rp_cpl_ready reg_ack reg_rdata[0]}
proc clock_of {name} { expr {[string match reg_* $name] ? "cfg_clk" : "clk"} }
proc period_of {name} { get_property [get_clocks [clock_of $name]] period }

# Setup and hold of an input, clock-to-output of an output, in ps
proc figure {value name} {
  if {![string is double -strict $value]} { error "$name: no slack ($value)" }
  return [format %.1f $value]
}
set out [open $::env(OUT) w]
foreach name $inputs {
  set port [get_ports $name]
  set_input_delay 0 -clock [clock_of $name] $port
  set setup [figure [expr {[period_of $name] - [get_property $port slack_max]}] $name]
  set hold [figure [expr {-[get_property $port slack_min]}] $name]
  puts $out "input $name $setup $hold"
  unset_input_delay -clock [clock_of $name] $port
}
foreach name $outputs {
  set port [get_ports $name]
  set_output_delay 0 -clock [clock_of $name] $port
  set late [figure [expr {[period_of $name] - [get_property $port slack_max]}] $name]
  set early [figure [get_property $port slack_min] $name]
  puts $out "output $name $late $early"
  unset_output_delay -clock [clock_of $name] $port
}

# Combinational arcs, FROM>TO in COMPARE_ARCS: in 1.0 the one from the snoop's valid to the command's
# ready. Release 1.1 has none.
set arcs [expr {[info exists ::env(COMPARE_ARCS)] ? $::env(COMPARE_ARCS) : "iommu_snoop_valid>iommu_cmd_ready"}]
foreach pair $arcs {
  lassign [split $pair >] from to
  set_input_delay 0 -clock clk [get_ports $from]
  set_output_delay 0 -clock clk [get_ports $to]
  set arc {}
  foreach delay {max min} {
    set path [find_timing_paths -from [get_ports $from] -to [get_ports $to] -path_delay $delay]
    if {[llength $path] != 1} { error "no $delay path from $from to $to" }
    set slack [get_property $path slack]
    lappend arc [figure [expr {$delay eq "max" ? [period_of $to] - $slack : $slack}] arc]
  }
  puts $out "through $pair [join $arc]"
  unset_input_delay -clock clk [get_ports $from]
  unset_output_delay -clock clk [get_ports $to]
}
close $out
