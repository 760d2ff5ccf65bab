# Scan replacement: every flop but the synchronizers' becomes its scan twin
source flow/open.tcl
read_db $build_dir/pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]

# scan_en may drive nothing yet
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Swap the masters
# odb swaps only masters with the same pins, so each flop is rebuilt under its own name. The twin keeps
# CLK, D and QN. SE goes to scan_en, and SI to the flop's own D net, which leaves the function alone until
# the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set twin [scan_twin $inst]
  if {$twin eq ""} {
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master] && ![in_synchronizer $inst]} {
      error "[$inst getName] is a $master, which has no scan twin"
    }
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
  }
  [$inst findITerm SE] connect $scan_enable
  [$inst findITerm SI] connect [dict get $nets D]
  incr swapped
}
puts "scan: $swapped flops replaced"

global_connect
write_stage scan
