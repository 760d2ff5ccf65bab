# Spare cell groups at the points of a plan, each tied low through its own tie cell
# The gates are kept from optimization. The flop is left free, because the tree builder stops on a
# dont_touch flop. Its clock, data, scan input and enable are tied, so it loads no clock net and joins
# no chain.
proc create_spares {groups} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set kinds {
    nand2 NAND2x1_ASAP7_75t_R nor2 NOR2x1_ASAP7_75t_R and2 AND2x2_ASAP7_75t_R or2 OR2x2_ASAP7_75t_R
    ao22 AO22x1_ASAP7_75t_R oa21 OA21x2_ASAP7_75t_R xor2 XOR2x1_ASAP7_75t_R inv1 INVx1_ASAP7_75t_R
    inv2 INVx2_ASAP7_75t_R buf2 BUFx2_ASAP7_75t_R flop SDFHx1_ASAP7_75t_R tielo TIELOx1_ASAP7_75t_R
  }
  set created 0
  foreach group $groups {
    lassign $group number x y
    set prefix [format "spare_g%02d" $number]
    set tie_net [odb::dbNet_create $block ${prefix}_tie]
    foreach {kind master_name} $kinds {
      set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_$kind]
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {$kind eq "tielo" || ![$iterm isOutputSignal]} { $iterm connect $tie_net }
      }
      if {$kind ne "flop"} { $inst setDoNotTouch 1 }
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus PLACED
      incr created
    }
    $tie_net setDoNotTouch 1
  }
  return $created
}
