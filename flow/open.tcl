# Libraries and technology for every stage
source flow/settings.tcl
set_thread_count $thread_count

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach master $macro_masters { read_lef $lef_dir/$master.lef }
foreach lib $slow_libs { read_liberty $lib }
set_dont_use $dont_use_cells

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
