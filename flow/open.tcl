# Libraries and technology for every stage
source [expr {[info exists ::env(LAYOUT_SETTINGS)] ? $::env(LAYOUT_SETTINGS) : "flow/settings.tcl"}]
set_thread_count $thread_count

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach master $macro_masters { read_lef $lef_dir/$master.lef }
foreach lib $slow_libs { read_liberty $lib }
set_dont_use $dont_use_cells

# Modes and corners from the clock tree on
# func is timed at both corners and shift, whose scan paths the functional constraints leave out, at the
# fast corner for hold and the slow one for its 10 ns setup. Constraints are read after the tree is
# built, so that port budgets count from the registers' mean clock arrival.
proc read_modes {} {
  global fast_libs slow_libs func_sdc shift_sdc
  foreach lib $fast_libs { read_liberty $lib }
  set ::clock_tree_built 1
  read_sdc -mode func $func_sdc
  read_sdc -mode shift $shift_sdc
  define_scene func_slow -mode func -liberty $slow_libs
  define_scene func_fast -mode func -liberty [concat $fast_libs [lsearch -all -inline $slow_libs *fakeram*]]
  define_scene shift_slow -mode shift -liberty $slow_libs
  define_scene shift_fast -mode shift -liberty [concat $fast_libs [lsearch -all -inline $slow_libs *fakeram*]]
  foreach mode {shift func} {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
}

# Slack of every scene, one line each
proc report_scenes {file} {
  file delete $file
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    report_checks -path_delay min_max -scenes $scene -group_path_count 1 -format end >> $file
  }
}

proc write_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
}

# Flops of the synchronizer modules keep their plain cells, so no scan chain ends on a first stage.
proc in_synchronizer {inst} {
  global synchronizer_modules
  set module [[$inst getModule] getName]
  foreach pattern $synchronizer_modules {
    if {[string match $pattern $module]} { return 1 }
  }
  return 0
}

# Scan twin of a flop that scan replacement swaps, or nothing
proc scan_twin {inst} {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} { return "" }
  if {[in_synchronizer $inst]} { return "" }
  return SDFHx${drive}_ASAP7_75t_$flavour
}

# Scan description in JSON: chains as lists of {name x y clock}, each flop inverting once
# Names are written as in the netlist, without the escapes that the database keeps before brackets.
proc write_scan_description {path chains generated_by} {
  global design
  set shift_sdc [read [open constraints/shift.sdc]]
  if {![regexp -line {^set clk_period (\d+)} $shift_sdc -> shift_period]} {
    error "constraints/shift.sdc gives no clk_period"
  }
  set lengths {}
  set chain_items {}
  set flop_count 0
  set index 0
  foreach order $chains {
    set cells {}
    set position 0
    set cfg_count 0
    foreach flop $order {
      set name "\"[string map {\\ {} \" \\\"} [lindex $flop 0]]\""
      set inverted [expr {$position % 2 ? "true" : "false"}]
      lappend cells "        {\"name\": $name, \"clock\": \"[lindex $flop 3]\", \"inverted\": $inverted}"
      if {[lindex $flop 3] eq "cfg_clk"} { incr cfg_count }
      incr position
    }
    set length [llength $order]
    incr flop_count $length
    lappend lengths $length
    lappend chain_items [join [list "    \{" \
      "      \"index\": $index," \
      "      \"scan_in\": \"scan_in\[$index\]\"," \
      "      \"scan_out\": \"scan_out\[$index\]\"," \
      "      \"length\": $length," \
      "      \"scan_out_inverted\": [expr {$length % 2 ? "true" : "false"}]," \
      "      \"cfg_clk_flops\": $cfg_count," \
      "      \"cells\": \[" \
      [join $cells ",\n"] \
      "      \]" \
      "    \}"] "\n"]
    incr index
  }
  set file [open $path w]
  puts $file [join [list "\{" \
    "  \"generated_by\": \"$generated_by\"," \
    "  \"design\": \"$design\"," \
    "  \"chain_count\": [llength $chains]," \
    "  \"scan_flops\": $flop_count," \
    "  \"shortest\": [tcl::mathfunc::min {*}$lengths]," \
    "  \"longest\": [tcl::mathfunc::max {*}$lengths]," \
    "  \"shift\": \{\"clock\": \"clk\", \"edge\": \"rising\", \"period_ns\": [format %.3f [expr {$shift_period / 1000.0}]],\
 \"scan_enable\": \"scan_en\", \"held\": \{\"test_mode\": 1, \"scan_en\": 1, \"cfg_clk\": 0, \"rst_n\": 1, \"cfg_rst_n\": 1\}\}," \
    "  \"chains\": \[" \
    [join $chain_items ",\n"] \
    "  \]" \
    "\}"] "\n"]
  close $file
}
