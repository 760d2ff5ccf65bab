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
set mbist_sdc constraints/mbist.sdc

# Fast corner, 0.77 V and 0 C, for hold from the clock tree on
# The macros have one typical view, which serves both corners.
set fast_libs {}
foreach vt {LVT RVT SLVT} {
  lappend fast_libs $lib_dir/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
set shift_sdc constraints/shift.sdc

# Cells that placement repair must not use, as in synthesis
# The sub-unit drives crowd the pins, and the flops other than DFFHQNx1 to x3 and their scan twins
# SDFHx1 to x3 have no place in the scan plan.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHL* DLL* ICGx*DC_*}

# Floorplan
# The outline was fixed at the RTL freeze, from the frozen netlist at 52% utilization (Plan, section Size).
# It stays put through any later netlist, so utilization is a measured figure from here on.
set die_width 257.040
set die_height 160.650
set core_margin 1.08
set width_over_height 1.6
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
set monitor_corridor_layer M5
set monitor_corridor_width 0.48
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set row_min_width 5.0

# Pins
# Copied from an abstract, release 1.0's here, so that a new layout takes the slot of the old one. An
# empty path places them by edge.
set pin_lef views/invalidation_agent.lef
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}

# Routing
set signal_layers M2-M7
set route_adjustment 0.25
set clock_layers M4-M7
set route_iterations 64

# Fill after routing, in the threshold flavour of each row's neighbours
set fill_cells {}
foreach flavour {R L SL} { lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }

# Power grid
# M9 straps run over rows and macros alike. At a 3.6 um pitch and 0.96 um wide, every 8.36 um wide
# command state macro still gets two straps of each supply, and the gap between straps (0.84 um) stays
# above the 0.5 um that M9 asks beside a strap of 0.5 um and more.
# M8 straps over the rows are centred on a rail of their own net and kept to 0.4 um, so the stacks from
# the rails of the other net beside them (0.27 um away) still pass. Six rows apart, with the ground
# strap three rows above the power strap, they repeat every 1.62 um.
set rail_width 0.018
set m9_width 0.96
set m9_pitch 3.6
set m9_offset 0.5
set m8_width 0.4
set m8_pitch 1.62
set m8_power_rail 0.27
set m8_ground_step 0.81
set m8_macro_width 0.32
set m8_macro_clearance 0.1
# Release 1.0 has none of the following: rows' M8 straps that stop this far (um) beyond the macro
# clearance and jog onto a macro's straps (0 for none), and M8 to M9 vias at crossings left without one.
set m8_macro_join 0
set m8_m9_crossing_vias 0

# Stacked vias
# Cuts from M8 to M9 at 0.114 um, which the GDS check accepts. A stack onto a macro bar takes at most four
# columns of cuts: seven left pads of 0.72 um on M7, wider than its 0.64 um, and five a pad of 0.48 um
# on M5, an even multiple of its 24 nm, which the deck refuses.
set cut_pitch 0.114
set rail_stack_columns 2
set macro_stack_columns 4
# Cuts from M5 to M6 in a macro stack: the kit's rule gives one, and more are copied in beside it.
set macro_stack_m6_cuts 1

# Scan
set scan_chains 16
set scan_leaf_band 10

# Spares
# Groups on a square grid of this pitch in um, laid down before detailed placement. 0: none.
set spare_pitch 0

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

# Clock tree
# LVT buffers only, and no copies of the RTL's clock gates. Wires are estimated as routed on M5, whose
# resistance is a third of the platform's figure for clocks.
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew 30
set clock_sink_slew 45
set sram_clock_pin clk
set sram_clock_buffer BUFx12f_ASAP7_75t_L

# Timing repair after the tree
# The fakeram views ask about 50 ps of hold at their inputs, which hold repair pads like any other end.
set setup_margin 10
set hold_margin 12

# Port buffers
set port_buffer BUFx4f_ASAP7_75t_R
set case_inputs {test_mode scan_en}

# Reports
set worst_path_count 40
