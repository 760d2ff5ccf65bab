# Static drop of VDD and VSS fed from the bump points, for grid design between sign-off runs
source [expr {[info exists ::env(LAYOUT_SETTINGS)] ? $::env(LAYOUT_SETTINGS) : "flow/settings.tcl"}]
set_thread_count [expr {min($thread_count, [exec nproc])}]

proc option {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} { error "grid drop: $name is not set" }
  return $default
}

set layout_file [option GRID_DROP_LAYOUT ""]
set power_file [option GRID_DROP_POWER ""]
set sources_file [option GRID_DROP_SOURCES signoff/invalidation_agent_common.toml]
set limits_file [option GRID_DROP_MACRO_LIMITS none]
set macro_scale [option GRID_DROP_MACRO_SCALE 1.0]
set cell_scale [option GRID_DROP_CELL_SCALE 1.0]
set cell_match [option GRID_DROP_CELLS names]
set nets [option GRID_DROP_NETS {VDD VSS}]
set report_dir [option GRID_DROP_OUT build/grid_drop]
set volts 0.7
if {$cell_match ni {names masters}} { error "grid drop: GRID_DROP_CELLS $cell_match, names or masters expected" }
set inputs [list $layout_file $power_file $sources_file]
if {$limits_file ne "none"} { lappend inputs $limits_file }
foreach file $inputs {
  if {![file isfile $file] || [file size $file] == 0} { error "grid drop: no $file" }
}
file mkdir $report_dir

# Layout
# The estimate runs in openroad, whose solver the sign-off uses. The router's own solver read release 1.1
# 0.4 points higher, and its databases are read here as DEF.
if {[file extension $layout_file] eq ".def"} {
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  foreach master $macro_masters { read_lef $lef_dir/$master.lef }
  read_def $layout_file
} else {
  read_db $layout_file
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Sheet and cut resistances
# The kit's LEF gives none. The solver wants ohms per square and per cut, so the estimates' figures of
# flow/rc.tcl (kilohms per micron of a minimum-width wire, kilohms per cut) are taken and converted.
set wire_kilohms {}
set cut_kilohms {}
rename set_layer_rc set_layer_rc_estimate
rename set_wire_rc set_wire_rc_estimate
proc set_wire_rc {args} {}
proc set_layer_rc {args} {
  set values [dict create {*}$args]
  if {[dict exists $values -layer]} { dict set ::wire_kilohms [dict get $values -layer] [dict get $values -resistance] }
  if {[dict exists $values -via]} { dict set ::cut_kilohms [dict get $values -via] [dict get $values -resistance] }
}
source flow/rc.tcl
rename set_layer_rc {}
rename set_layer_rc_estimate set_layer_rc
rename set_wire_rc {}
rename set_wire_rc_estimate set_wire_rc
foreach layer_name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  if {![dict exists $wire_kilohms $layer_name]} { error "grid drop: flow/rc.tcl gives no resistance for $layer_name" }
  set layer [$tech findLayer $layer_name]
  $layer setResistance [expr {[dict get $wire_kilohms $layer_name] * 1000.0 * [$layer getWidth] / $dbu}]
}

# M8 and M9 at M7's sheet resistance
# The sign-off's drop run takes them so (0.401 ohm per square), where flow/rc.tcl would give 0.336 and
# 0.356. With M7's figure this estimate reads release 1.1 as the sign-off did; GRID_DROP_SHEET_OHMS
# (layer and ohms per square, pairs) overrides it.
set top_ohms [[$tech findLayer M7] getResistance]
foreach {layer_name ohms} [option GRID_DROP_SHEET_OHMS [list M8 $top_ohms M9 $top_ohms]] {
  if {[$tech findLayer $layer_name] eq "NULL" || ![string is double -strict $ohms]} {
    error "grid drop: GRID_DROP_SHEET_OHMS: $layer_name $ohms"
  }
  [$tech findLayer $layer_name] setResistance $ohms
}
puts [format "grid drop: sheet resistance M7 %.3f, M8 %.3f, M9 %.3f ohm" $top_ohms \
  [[$tech findLayer M8] getResistance] [[$tech findLayer M9] getResistance]]
foreach layer_name {V1 V2 V3 V4 V5 V6 V7 V8} {
  if {![dict exists $cut_kilohms $layer_name]} { error "grid drop: flow/rc.tcl gives no resistance for $layer_name" }
  [$tech findLayer $layer_name] setResistance [expr {[dict get $cut_kilohms $layer_name] * 1000.0}]
}

# Feed points
# Each point of the [power] table is a 0.96 um square on its layer.
set sources {}
set reading 0
set current ""
set file [open $sources_file]
while {[gets $file line] >= 0} {
  if {[regexp {^\[([\w.]+)\]\s*$} $line -> section]} { set reading [expr {$section eq "power"}]; continue }
  if {!$reading} continue
  if {[regexp {^\s*sources\.(\w+)\s*=\s*\[} $line -> current]} continue
  if {[regexp {^\s*\]} $line]} { set current ""; continue }
  if {$current eq "" || [regexp {^\s*(#.*)?$} $line]} continue
  if {![regexp {^\s*\[\s*"(\w+)"\s*,\s*(-?[\d.]+)\s*,\s*(-?[\d.]+)\s*\],?\s*$} $line -> layer x y]} {
    error "grid drop: $sources_file: unparsed line: $line"
  }
  dict lappend sources $current [list $layer $x $y]
}
close $file
foreach net_name $nets {
  if {![dict exists $sources $net_name]} { error "grid drop: $net_name has no sources in $sources_file" }
}

# Analysis powers of the macros, added to their computed power
set macro_watts {}
if {$limits_file ne "none"} {
  set reading 0
  set file [open $limits_file]
  while {[gets $file line] >= 0} {
    if {[regexp {^\[\[?([\w.]+)\]\]?\s*$} $line -> section]} { set reading [expr {$section eq "power.macro_mw"}]; continue }
    if {!$reading || [regexp {^\s*(#.*)?$} $line]} continue
    if {![regexp {^\s*(\w+)\s*=\s*([\d.]+)\s*(#.*)?$} $line -> master milliwatts]} {
      error "grid drop: $limits_file: unparsed line: $line"
    }
    dict set macro_watts $master [expr {$milliwatts * 1e-3}]
  }
  close $file
  if {[dict size $macro_watts] == 0} { error "grid drop: no \[power.macro_mw\] table in $limits_file" }
}

# Instance powers
set instances {}
foreach inst [$block getInsts] { dict set instances [string map {\\ {}} [$inst getName]] $inst }
set file [open $power_file]
gets $file header
if {[lrange [split $header \t] 0 1] ne {instance cell} || [lindex [split $header \t] end] ne "total_w"} {
  error "grid drop: $power_file is not an instance power table"
}
set listed {}
set master_sum {}
set master_count {}
set cell_sum 0.0
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
    error "grid drop: $power_file: unparsed line: $line"
  }
  lassign $fields name master
  set watts [lindex $fields 5]
  dict set listed $name [list $master $watts]
  if {$master in $macro_masters} continue
  dict incr master_count $master
  if {![dict exists $master_sum $master]} { dict set master_sum $master 0.0 }
  dict set master_sum $master [expr {[dict get $master_sum $master] + $watts}]
  set cell_sum [expr {$cell_sum + $watts}]
}
close $file

set powers {}
set macro_total 0.0
set cell_total 0.0
set unlisted {}
foreach {name inst} $instances {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    if {![dict exists $listed $name]} { error "grid drop: macro $name is not in $power_file" }
    set watts [expr {[lindex [dict get $listed $name] 1] * $macro_scale}]
    if {$limits_file ne "none"} {
      if {![dict exists $macro_watts $master]} { error "grid drop: $limits_file gives no power for $master" }
      set watts [expr {$watts + [dict get $macro_watts $master]}]
    }
    set macro_total [expr {$macro_total + $watts}]
    dict set powers $name $watts
  } elseif {$cell_match eq "names"} {
    if {![dict exists $listed $name]} { error "grid drop: instance $name is not in $power_file" }
    set watts [expr {[lindex [dict get $listed $name] 1] * $cell_scale}]
    set cell_total [expr {$cell_total + $watts}]
    dict set powers $name $watts
  } elseif {[dict exists $master_count $master]} {
    set watts [expr {[dict get $master_sum $master] / [dict get $master_count $master]}]
    set cell_total [expr {$cell_total + $watts}]
    dict set powers $name $watts
  } else {
    lappend unlisted $name
  }
}
if {$cell_match eq "names"} {
  foreach name [dict keys $listed] {
    if {![dict exists $instances $name]} { error "grid drop: $power_file lists $name, which the layout lacks" }
  }
} else {
  # Masters unknown to the table get nothing, and the cells as a whole take the table's total times the
  # scale. The layout's clock tree and repair buffers may be missing or new, so the total is held rather
  # than the count of each master.
  if {$cell_total <= 0} { error "grid drop: no standard cell of the layout has a master listed in $power_file" }
  set factor [expr {$cell_sum * $cell_scale / $cell_total}]
  foreach {name watts} $powers {
    if {[[[dict get $instances $name] getMaster] isBlock]} continue
    dict set powers $name [expr {$watts * $factor}]
  }
  puts [format "grid drop: cells by master, %d of a master not in the table, spread factor %.3f" \
    [llength $unlisted] $factor]
  set cell_total [expr {$cell_sum * $cell_scale}]
}
foreach {name watts} $powers {
  if {$watts > 0} { set_pdnsim_inst_power -inst [[dict get $instances $name] getName] -power $watts }
}
puts [format "grid drop: macros %.2f mW, standard cells %.2f mW, total %.2f mW" \
  [expr {$macro_total * 1e3}] [expr {$cell_total * 1e3}] [expr {($macro_total + $cell_total) * 1e3}]]

# Supply voltages
foreach net [$block getNets] {
  switch [$net getSigType] {
    POWER { set_pdnsim_net_voltage -net [$net getName] -voltage $volts }
    GROUND { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
  }
}

# One net at a time
# The solver feeds a net at its pins. The net's pins are turned into plain wires of the same shapes,
# and one new pin made of the feed points takes their place.
set results {}
foreach net_name $nets {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { error "grid drop: no net $net_name" }
  set wire [odb::dbSWire_create $net ROUTED]
  set ports [$net getBTerms]
  if {[llength $ports] == 0} { error "grid drop: $net_name has no port" }
  foreach port $ports {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set feed [odb::dbBPin_create [lindex $ports 0]]
  set half [expr {round(0.48 * $dbu)}]
  foreach point [dict get $sources $net_name] {
    lassign $point layer_name x y
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} { error "grid drop: no layer $layer_name" }
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    odb::dbBox_create $feed $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
  }
  $feed setPlacementStatus FIRM

  set voltage_file $report_dir/$net_name.voltage.csv
  file delete $voltage_file
  if {[option GRID_DROP_CURRENTS 0]} {
    analyze_power_grid -net $net_name -voltage_file $voltage_file -enable_em -em_outfile $report_dir/$net_name.current.csv
  } else {
    analyze_power_grid -net $net_name -voltage_file $voltage_file
  }
  if {![file isfile $voltage_file]} { error "grid drop: the solver wrote no $voltage_file" }

  # Worst pin overall and worst pin of each macro
  set worst_drop -1.0
  set macro_drops {}
  set file [open $voltage_file]
  gets $file header
  while {[gets $file line] >= 0} {
    lassign [split $line ,] name terminal layer x y voltage
    set drop [expr {$net_name eq "VSS" ? $voltage : $volts - $voltage}]
    if {$drop > $worst_drop} { set worst_drop $drop; set worst [list $name $x $y] }
    set name [string map {\\ {}} $name]
    if {[dict exists $instances $name] && [[[dict get $instances $name] getMaster] isBlock]} {
      if {![dict exists $macro_drops $name] || $drop > [dict get $macro_drops $name]} { dict set macro_drops $name $drop }
    }
  }
  close $file
  if {$worst_drop < 0} { error "grid drop: $voltage_file has no pins" }
  lassign $worst name x y
  set line [format "%s %.3f %% (%.1f mV) at %s (%s, %s)" $net_name [expr {100 * $worst_drop / $volts}] \
    [expr {1e3 * $worst_drop}] $name $x $y]
  lappend results $line
  foreach name [lsort [dict keys $macro_drops]] {
    lappend results [format "  %s %-34s %.3f %%" $net_name $name [expr {100 * [dict get $macro_drops $name] / $volts}]]
  }
}

set file [open $report_dir/drop.txt w]
foreach line $results { puts $line; puts $file $line }
close $file
