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
    lappend files [seq_lib $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib]
  }
  return $files
}

# CLOCK GATES
# The kit's clock gates make their output's fall arc conditional on ENA or SE. With either held by case
# analysis, as SE is through scan_en in shift mode, OpenSTA passes no clock through the gate, so the flow
# left the registers behind the gates untimed while sign-off, which reads the arc without the condition,
# timed them (1,157 shift-mode hold misses at FF on run 011's routed database). The flow therefore reads
# run-time copies of the sequential libraries without the condition, written under the build folder.
proc seq_lib {file} {
  set copy [file join $::env(BUILD_DIR) timing_lib [file tail $file]]
  if {[file exists $copy]} {
    return $copy
  }
  file mkdir [file dirname $copy]
  set in [open $file]
  set text [read $in]
  close $in
  set count [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]
  if {$count == 0} {
    error "$file: no conditional clock gate arc found"
  }
  set temporary $copy.[pid]
  set out [open $temporary w]
  puts -nonewline $out $text
  close $out
  file rename -force $temporary $copy
  return $copy
}

# EXTRACTION
# The technology LEF gives the cut layers no resistance, and extraction then reads every via as a short.
# The platform's RC settings give each cut's resistance (in kilohms), and every extraction of a routed
# database takes them first. Without them run 011's routed database read 20 ps better in setup than with.
proc set_cut_resistance {} {
  global platform_dir
  set in [open $platform_dir/setRC.tcl]
  set count 0
  foreach line [split [read $in] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
      [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
      incr count
    }
  }
  close $in
  if {$count == 0} {
    error "$platform_dir/setRC.tcl: no cut resistance found"
  }
}

# PORTS
set clock_ports {lclk dclk aclk wclk sclk}
set asynchronous_inputs {lclk_rst_n dclk_rst_n aclk_rst_n wclk_rst_n}

# SYNTHESIS
set clock_period_ps 889
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DLL* DHL*}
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
set port_buffer_cell BUFx4_ASAP7_75t_L
# Outputs take a stronger buffer. The block's models leave out the wire between an output's cell and
# its pin, which reads about 2.1 ps early per fF behind BUFx4 at SS: run 027's view check read
# lane_data[13] 3.27 ps early over 1.56 fF, against the 3 ps tolerance. BUFx8 has about half BUFx4's
# drive resistance.
set output_port_buffer_cell BUFx8_ASAP7_75t_L
set pin_layer_horizontal M4
set pin_layer_vertical M5
set obs_pin_layer M6

# SCAN
set scan_flop_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_chains {lclk 9 dclk 5 aclk 1 wclk 1}
set scan_out_buffer BUFx4_ASAP7_75t_L
set west_scan_clocks {dclk aclk}
set sync_first_stage_pattern *stage1*
# No chain ends on the lane run flag's launching flop either: the end drives the scan_out buffer at the
# die edge, and on a trial of the lane start taps (run 042) that load (8.7 fF against 2.5) took 28 ps
# of the flag path's 150 ps bound at SS.
set chain_end_excluded {framer.lane_run_reg}
set chain_stripe 5.4

# ROUTING
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# PLACEMENT
# The cells take about 42% of the free area outside the channels, so a target of one half lets the
# encoder and the corridor spread into the space that is left.
set place_density 0.50
# Nets longer than this get repeaters before the trees are built. On run 011's routed database a
# 190 um net from a BUFx4 read 0.456 ns of slew at SS against the 0.32 ns limit, and the patch stage's
# 120 um spacing of repeaters met the limit on runs 013 to 017.
set max_wire_length 100.0

# POWER GRID
set rail_pitch 0.54
set rail_width 0.018
set m5_strap {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300}
set m6_strap {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
# M7 straps at half the mesh pitch: sign-off read a VSS drop of 3.05% at the north SRAM row on run 011,
# and the same grid with twice the M7 straps read 22% less drop in the flow's own analysis of that
# database (a rough power estimate, 9.9% against 7.7%); wider M5 straps over the SRAMs changed nothing.
set m7_strap {-width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.7}
set mesh_strap {-width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.7}
