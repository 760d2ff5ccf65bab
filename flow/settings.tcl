# Layout settings of the invalidation agent, by stage

# Design and kit
set design invalidation_agent
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set netlist [expr {[info exists ::env(FLOW_NETLIST)] ? $::env(FLOW_NETLIST) : "$build_dir/synth/$design.v"}]
set thread_count 8

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram_256x64 fakeram7_64x256 fakeram7_64x28 fakeram7_256x32 fakeram_256x128}

# Slow corner, 0.63 V and 100 C
set slow_libs {}
foreach vt {LVT RVT SLVT} {
  lappend slow_libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach master $macro_masters { lappend slow_libs $lib_dir/$master.lib }
set func_sdc constraints/func.sdc

# Cells that placement repair must not use, as in synthesis
# The sub-unit drives crowd the pins, and the flops other than DFFHQNx1 to x3 and their scan twins
# SDFHx1 to x3 have no place in the scan plan.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHL* DLL* ICGx*DC_*}

# Floorplan
set utilization 0.52
set width_over_height 1.6
set core_margin 1.08
set site asap7sc7p5t
set synchronizer_modules {sync_cell* reset_sync*}
set edge_gap 14.0
set macro_halo 2.0
set directory_channel 20.0
set directory_gap 4.0
set centre_gap 14.0
set cursor_channel 20.0
set itag_channel 34.0
set monitor_size 12.0
set monitor_halo 3.0
set monitor_x 0.60
set monitor_y 0.40
set monitor_layers {M1 M2 M3 M4}
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set row_min_width 5.0

# Pins
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}

# Routing
set signal_layers M2-M7
set clock_layers M4-M7

# Power grid
# Rails reach the M9 straps through stacked vias. M9 has a pitch of 3.6 um per supply so that the 8.36 um
# wide command state macro gets two straps of each. M8 straps run over the macros only, because over the
# rows they would cut the rails' stacks to M9. Over a macro each M8 strap is centred on a supply bar of its
# own net (the bars alternate every 0.384 um), so it blocks no stack from a bar of the other net.
set rail_width 0.018
set m9_width 0.8
set m9_pitch 3.6
set m9_offset 0.5
set m8_width 0.4
set m8_pitch 3.072
set m8_pair_step 1.152
set m8_first_bar 0.432

# Scan
set scan_chains 16

# Placement
set place_density 0.60
set place_seed 1

# Repair after global placement
# No fanout limit is set, as the library's slew and load limits are the electrical ones. The repair builds
# the scan_en tree for these limits too, and its widest net (46 loads in the first runs) is then only held
# under 64, which no single port net could meet.
set slew_margin 10
set cap_margin 10
set scan_enable_max_fanout 64

# Reports
set worst_path_count 40
