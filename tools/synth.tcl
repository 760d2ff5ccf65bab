# Synthesis at the slow corner (0.63 V, 100 C)
# usage: [SYNTH_PARAMETERS='NAME=VALUE ...'] gatesyn tools/synth.tcl OUT_DIR SDC flat|units SOURCE...
# flat writes the netlist of the layout. units keeps each unit a module, only to count its cells.
set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set build [lindex $argv 2]
set sources [lrange $argv 3 end]
file mkdir $out_dir

set_thread_count 8

# Libraries, standard cells first because the first file sets the time unit
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeram7_64x256 fakeram7_64x28 fakeram7_256x32 fakeram_256x128} {
  read_liberty $lib_dir/$macro.lib
}

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef

# Cells barred from mapping
# Flops are held to the rising-edge kinds with QN, whose scan twin (SDFHx*) replaces them after the
# floorplan. DFFHQx4 has no twin. The sub-unit drive cells crowd the pins, as in the platform's own list.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDF* DHL* DLL* ICGx*DC_*}

# Registers as written, for the equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Synchronizers stay modules, so that the layout can tell their flops from the others
set_keep_hierarchy {sync_cell reset_sync}
set units {command_intake presence_directory range_splitter function_queues itag_allocator message_builder
           completion_matcher command_retirement timeout_scan register_port register_file bist_controller
           sram_directory sram_itag sram_cursor sram_command_state sram_payload}
if {$build eq "units"} {
  set_keep_hierarchy $units
}

# Top parameters for a trial build, as name=value words in SYNTH_PARAMETERS (MATCH_LANES=16, say).
# Unset, the frozen values stand.
set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
  foreach setting $::env(SYNTH_PARAMETERS) { lappend parameters -parameter $setting }
}

# Values that the RTL leaves open (a case on one-hot selects without a default, the completion FIFO's
# reads at group pointer 3) are fixed as the design is read, so that the word-level design below holds
# no x and the equivalence check can pair registers one to one against it.
read_rtl -top invalidation_agent -undefined fixed {*}$parameters $sources
# A release's constraints source the shared ones in constraints/.
read_sdc -read_dir /opt/signoff -read_dir constraints -read_dir [file dirname $sdc_file] $sdc_file

# The flat build keeps its inner stages, which guide the equivalence check of the placed netlist, and
# the design as read in word-level cells with the netlist's flip-flops under their names, against which
# that check pairs registers.
if {$build eq "units"} {
  synthesize
} else {
  synthesize -stages $out_dir/stages -words $out_dir/reference.v
}
report_results

if {$build eq "units"} {
  report_cell_usage
} else {
  write_netlist -noattr $out_dir/invalidation_agent.v
}
