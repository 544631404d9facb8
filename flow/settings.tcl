set design_top waiuku_icp
set build_dir $::env(BUILD)
set report_dir $build_dir/reports
file mkdir $report_dir

# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site_name asap7sc7p5t
set row_height 0.270
set site_width 0.054

# LVT comes first, so flops, clock buffers, ties and taps are LVT
set vt_flavours {L R SL}
set cell_lefs {}
foreach vt $vt_flavours {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

proc corner_libs {corner} {
  set libs {}
  foreach vt $::vt_flavours {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      lappend libs {*}[glob $::lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_2*.lib*]
    }
  }
  return $libs
}
set slow_libs [corner_libs SS]
set fast_libs [corner_libs FF]
set flop_lib [glob $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib]

set macro_masters {fakeram_256x128 fakeram_256x64}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
  lappend macro_libs $lib_dir/$master.lib
}

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set pass_buffer {BUFx2_ASAP7_75t_L A Y}

# SYNTHESIS
set synth_period_ps 1000
set synth_driver BUFx2_ASAP7_75t_L
set synth_load_ff 3.9
set synth_extra_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
set synth_booth 1
set abc_script {+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c}

# SCAN
set scan_package rtl/waiuku_pkg.sv
set scan_flop_swap {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L}
set scan_enable_port scan_en
set scan_chain_max 360
set synchronizer_pattern *u_sync*

# FLOORPLAN
set core_utilization 0.48
set core_aspect 0.5
set core_margin 1.08
set bank_channel 12.0
set directory_channel 14.0
set macro_back_gap 4.0
set north_band_share [expr {18.0 / 56.0}]
set macro_halo 2.0
set tap_distance 25
set tap_cell TAPCELL_ASAP7_75t_L

# Macro row from west to east: name pattern, master, orientation and the side its pins face
set macro_row {
  {bank0 fakeram_256x128 MY east}
  {bank1 fakeram_256x128 R0 west}
  {bank2 fakeram_256x128 MY east}
  {bank3 fakeram_256x128 R0 west}
  {dir0  fakeram_256x64  R0 west}
  {bank4 fakeram_256x128 MY east}
  {bank5 fakeram_256x128 R0 west}
  {bank6 fakeram_256x128 MY east}
  {bank7 fakeram_256x128 R0 west}
}
set macro_stacked {dir1 below dir0}

# Port sides, by pattern, first match wins
set pin_sides {
  {noc_flit_in*    west}
  {noc_credit_out* west}
  {noc_flit_out*   east}
  {noc_credit_in*  east}
  {pt_*            north}
  {fill_*          north}
  {res_*           south}
  {ahb_*           south}
  {test_mode       south}
  {scan_*          south}
  {clk_*           south}
  {rst_*           south}
}
set pin_layer_horizontal M4
set pin_layer_vertical M5
set noc_pin_margin 4.0

# Routing layers
set signal_layers {M1 M7}
set kept_track_layers {M6 M7}
set kept_track_period 5
set kept_track_index 4

# POWER GRID
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_pitch 5.4
set m5_strap_offset 0.3
set mesh_width 1.6
set m8_pitch 10.8
set m9_pitch 21.6
set supply_pin_layer M9

# PLACEMENT
set place_density 0.62
set padding_sites 1
set padding_min_signal_pins 5
set pre_tree_skew_ps 80

# CHECKS
set utilization_placed_max 0.62
