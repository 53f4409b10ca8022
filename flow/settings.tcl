# Platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set sram_master fakeram_256x128
set sram_lef $platform_dir/lef/$sram_master.lef
set sram_lib $lib_dir/$sram_master.lib
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R

proc cell_lef {vt} {
  set tag [dict get {RVT R LVT L SLVT SL} $vt]
  return $::platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

proc cell_libs {vt corner} {
  set files {}
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    lappend files $::lib_dir/asap7sc7p5t_[format $group $vt $corner]
  }
  return $files
}

# Synthesis
set clock_period_ps 943
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_R}
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}
set port_buffer {BUFx2_ASAP7_75t_R A Y}

# Floorplan
set utilization 0.46
set aspect_ratio 2.0
set core_margin_x 1.728
set core_margin_y 1.62
set row_height 0.27
set sram_channel 18.0
set macro_halo 2.0
set channel_mouth 10.0
set pack_buffer_pattern *packer*
set pin_layer_side M4
set pin_layer_south M5

# Bridge tracks on M7, kept free of our own wires and power
set m7_offset 0.016
set m7_reserved_pitch 0.192
set m7_width 0.032

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7

# Placement
set place_density 0.62
set place_routability 0
set hold_margin_ps 15
# Placed paths are held to 700 ps of the 770 ps left for logic and wire
set setup_margin_ps 70
set slvt_max_share 0.28

# Scan
set scan_swap {DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R}
set scan_core_chains 8
set scan_reg_chain 8
set sync_first_stage *stage1
