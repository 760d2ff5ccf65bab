# Picture of a layout for the records: openroad -exit flow/picture.tcl with DEF and PNG in the environment
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform_dir/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach lef [glob $lef_dir/asap7sc7p5t_28_*_1x_220121a.lef] { read_lef $lef }
foreach master {fakeram_256x64 fakeram7_64x256 fakeram7_64x28 fakeram7_256x32 fakeram_256x128} {
  read_lef $lef_dir/$master.lef
}
read_def $::env(DEF)
# Supply straps would hide the cells, so this session drops their wires
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  }
}
save_image -resolution 0.25 $::env(PNG)
