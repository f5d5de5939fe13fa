# PLATFORM
set design_name jtx_link
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set thread_count 8

# The first flavour gives the flops, ties and clock buffers.
set vt_flavours {L R SL}
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavours {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

set macro_name fakeram7_256x32
set macro_lef $platform_dir/lef/$macro_name.lef
set macro_lib $lib_dir/$macro_name.lib

proc corner_libs {corner} {
  global lib_dir vt_flavours
  set files {}
  foreach vt $vt_flavours {
    foreach group {AO OA SIMPLE} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_211120.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  return $files
}

# PORTS
set clock_ports {lclk dclk aclk wclk sclk}
set asynchronous_inputs {lclk_rst_n dclk_rst_n aclk_rst_n wclk_rst_n}

# SYNTHESIS
set clock_period_ps 889
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DLL* DHL*}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set wrapper_modules {jtx_clock_mux jtx_clock_gate jtx_sync jtx_reset_sync jtx_sram}
# The units are mapped one by one and then flattened, so that every cell keeps its unit's instance name.
set unit_modules {jtx_sample_buffer jtx_mapper jtx_rs_encoder jtx_pingpong jtx_framer jtx_lane_fifo jtx_obs_stage jtx_regs}

# FLOORPLAN
set site_name asap7sc7p5t
set row_height 0.270
set site_width 0.054
set target_utilization 0.50
# Clock trees, hold and repair buffers add about a fifth to the cell area after the scan swap (run 008).
set cell_growth 1.20
set aspect_ratio 2.0
set core_margin 2.16
set macro_channel_min 14.0
set macro_halo 2.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# SRAM set and column from the instance name; set 0 is the north row.
set macro_set_pattern {g_set\\?\[(\d+)\\?\]}
set macro_column_pattern {g_column\\?\[(\d+)\\?\]}
set north_set 0

# Units placed west and east of the macro field, by instance prefix.
set west_units {samples mapper encoder regs obs_west}
set east_units {framer g_lane obs_east}

# PINS
set pin_layer_horizontal M4
set pin_layer_vertical M5
set obs_pin_layer M6

# SCAN
set scan_flop_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_chains {lclk 9 dclk 5 aclk 1 wclk 1}
set scan_out_buffer BUFx4_ASAP7_75t_L
set sync_first_stage_pattern *stage1*
set chain_stripe 5.4

# ROUTING
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# PLACEMENT
# The cells take about 42% of the free area outside the channels, so a target of one half lets the
# encoder and the corridor spread into the space that is left.
set place_density 0.50

# POWER GRID
set rail_pitch 0.54
set rail_width 0.018
set m5_strap {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300}
set m6_strap {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
set m7_strap {-width 0.544 -spacing 0.544 -pitch 21.6 -offset 2.7}
set mesh_strap {-width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.7}
