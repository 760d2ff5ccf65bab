# Clock insertion delay and skew at the port registers of clk and cfg_clk, one corner a session
source [expr {[info exists ::env(LAYOUT_SETTINGS)] ? $::env(LAYOUT_SETTINGS) : "flow/settings.tcl"}]

foreach name {CLOCK_TREE_CORNER CLOCK_TREE_DEF CLOCK_TREE_REPORT} {
  if {![info exists ::env($name)]} { error "clock tree: $name is not set" }
}
set corner $::env(CLOCK_TREE_CORNER)
set def_file $::env(CLOCK_TREE_DEF)
set report_file $::env(CLOCK_TREE_REPORT)
if {![file exists $def_file]} { error "clock tree: no $def_file" }

# Libraries of the corner
# The fakeram views are typical only and serve both corners.
switch $corner {
  slow { set libs $slow_libs }
  fast { set libs [string map {_SS_ _FF_} $slow_libs] }
  default { error "clock tree: corner $corner, slow or fast expected" }
}
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach master $macro_masters { read_lef $lef_dir/$master.lef }
foreach lib $libs {
  if {![file exists $lib]} { error "clock tree: no $lib" }
  read_liberty $lib
}
read_def $def_file

# Constraints with the built tree, every clock propagated
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# Parasitics
# A placed layout without a SPEF can be measured on estimated wires, which the report then says.
if {[info exists ::env(CLOCK_TREE_SPEF)] && $::env(CLOCK_TREE_SPEF) ne ""} {
  if {![file exists $::env(CLOCK_TREE_SPEF)]} { error "clock tree: no $::env(CLOCK_TREE_SPEF)" }
  read_spef $::env(CLOCK_TREE_SPEF)
  set parasitics "extracted, $::env(CLOCK_TREE_SPEF)"
} elseif {[info exists ::env(CLOCK_TREE_ESTIMATE)] && $::env(CLOCK_TREE_ESTIMATE)} {
  source flow/rc.tcl
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
} else {
  error "clock tree: CLOCK_TREE_SPEF is not set"
}

# Port registers
# Registers that an input port reaches through logic alone, and registers whose output reaches an output
# port so, found in the netlist. Clock gates, macros and the synchronizers' asynchronous pins end a search.
set block [ord::get_db_block]
proc is_register {inst} { regexp {^(DFF|SDF)} [[$inst getMaster] getName] }
proc stops_search {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [string match ICG* [$master getName]]}]
}

proc capturing_registers {net} {
  set found {}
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
      if {[is_register $inst]} {
        if {[[$iterm getMTerm] getName] in {D SI}} { dict set found [$inst getName] 1 }
      } elseif {![stops_search $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
        }
      }
    }
  }
  return [dict keys $found]
}

proc launching_registers {net} {
  set found {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        dict set found [$inst getName] 1
      } elseif {![stops_search $inst]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend pending [$input getNet] }
        }
      }
    }
  }
  return [dict keys $found]
}

# The register port runs on cfg_clk, every other functional port on clk.
set port_registers [dict create clk {} cfg_clk {}]
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![regexp {^(iommu_|rp_|reg_)} $port]} continue
  set clock [expr {[string match reg_* $port] ? "cfg_clk" : "clk"}]
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT"} {
    set registers [capturing_registers $net]
  } else {
    set registers [launching_registers $net]
  }
  foreach register $registers { dict set port_registers $clock $register 1 }
}

# Arrivals at the clock pins
# Late and early arrivals of the rising edge, derates included, from the clock port.
set out [open $report_file w]
puts $out "Clock arrival at the port registers, corner $corner"
puts $out "Layout $def_file, parasitics $parasitics"
puts $out ""
puts $out [format "%-8s %-6s %9s %9s %9s %9s %9s" clock arrival registers min_ps mean_ps max_ps skew_ps]
foreach clock {clk cfg_clk} {
  set registers [dict keys [dict get $port_registers $clock]]
  if {[llength $registers] == 0} { error "clock tree: no port registers on $clock" }
  foreach arrival {late early} {
    set property [expr {$arrival eq "late" ? "arrival_max_rise" : "arrival_min_rise"}]
    set times {}
    foreach register $registers {
      set pin [get_pins -quiet $register/CLK]
      if {[llength $pin] != 1} { error "clock tree: no clock pin on $register" }
      set time [get_property $pin $property]
      if {![string is double -strict $time]} { error "clock tree: $register/CLK has no $arrival arrival" }
      lappend times $time
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $out [format "%-8s %-6s %9d %9.1f %9.1f %9.1f %9.1f" $clock $arrival [llength $times] $low $mean $high \
      [expr {$high - $low}]]
  }
}
close $out
puts [read [open $report_file]]
