# Scan chains of the routed block, traced for flow/handoff_scan.py
source flow/handoff_open.tcl
set block [ord::get_db_block]
set work_dir $handoff_dir/work
file mkdir $work_dir

proc plain {name} { string map {\\ {}} $name }

# The stage after a net: the SI pin or scan_out port that it reaches through buffers and inverters,
# which repair may have put between the stages, and whether the way there inverts. Other loads and ports of the net are functional and are not
# followed.
proc next_stage {net} {
  set found {}
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    lassign [lindex $pending end] net inverted
    set pending [lrange $pending 0 end-1]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list port [plain [$bterm getName]] $inverted] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found [list flop $inst $inverted]
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        set flip [string match INV* $master]
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [list [$out getNet] [expr {$inverted ^ $flip}]]
          }
        }
      }
    }
  }
  if {[llength $found] != 1} {
    error "net [$net getName] reaches [llength $found] scan stages: [lmap item $found { lindex $item 1 }]"
  }
  return [lindex $found 0]
}

# Trace in chain order: the scan_in port and whether the way to the first flop inverts, then each flop
# and whether its stage inverts, then the scan_out port
set scan_ports [lsort -dictionary [lmap bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  plain [$bterm getName]
}]]
set handle [open $work_dir/scan_trace.txt w]
foreach scan_in $scan_ports {
  lassign [next_stage [[$block findBTerm $scan_in] getNet]] kind stage inverted
  puts $handle "chain $scan_in $inverted"
  set count 0
  while {$kind eq "flop"} {
    if {[[$stage getMaster] findMTerm QN] ne "NULL"} {
      set output [$stage findITerm QN]
      set flop_inverts 1
    } else {
      set output [$stage findITerm Q]
      set flop_inverts 0
    }
    set name [plain [$stage getName]]
    lassign [next_stage [$output getNet]] kind next inverted
    puts $handle "flop $name [expr {$flop_inverts ^ $inverted}]"
    set stage $next
    incr count
  }
  puts $handle "end $stage"
  puts "handoff_scan: $scan_in to $stage through $count flops"
}
close $handle
