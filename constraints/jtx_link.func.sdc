# Times in ps, loads in fF.

# CLOCKS
create_clock -name lclk -period 888.889 [get_ports lclk]
create_clock -name dclk -period 1333.334 [get_ports dclk]
create_clock -name aclk -period 1777.778 [get_ports aclk]
create_clock -name wclk -period 888.889 [get_ports wclk]
set_clock_uncertainty -setup 26.667 [get_clocks {lclk wclk}]
set_clock_uncertainty -setup 40.000 [get_clocks dclk]
set_clock_uncertainty -setup 53.333 [get_clocks aclk]
set_clock_uncertainty -hold 8.000 [get_clocks {lclk dclk aclk wclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {lclk dclk aclk wclk}]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM has a typical view only, so its own delays get 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]

# MODE
# Functional mode: every register runs on its own clock, and the scan muxes take D.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl

# SAMPLE STREAM (dclk, west)
set outside [at_mean_arrival dclk]
set_input_delay {*}$outside -max 670 [get_ports {smp_data[*] smp_valid}]
set_input_delay {*}$outside -min 60 [get_ports {smp_data[*] smp_valid}]

# OBSERVATION BUS (dclk, west to east)
set_input_delay {*}$outside -max 730 [get_ports {obs_in[*]}]
set_input_delay {*}$outside -min 60 [get_ports {obs_in[*]}]
set_output_delay {*}$outside -max 730 [get_ports {obs_out[*]}]
set_output_delay {*}$outside -min -60 [get_ports {obs_out[*]}]

# LANES (wclk, east)
set outside [at_mean_arrival wclk]
set_output_delay {*}$outside -max 360 [get_ports {lane_data[*]}]
set_output_delay {*}$outside -min -40 [get_ports {lane_data[*]}]

# REGISTERS (aclk, south)
set outside [at_mean_arrival aclk]
set axi_inputs [get_ports {axi_awaddr[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wvalid axi_bready axi_araddr[*] axi_arvalid axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp[*] axi_bvalid axi_arready axi_rdata[*] axi_rresp[*] axi_rvalid}]
set_input_delay {*}$outside -max 890 $axi_inputs
set_input_delay {*}$outside -min 60 $axi_inputs
set_output_delay {*}$outside -max 890 $axi_outputs
set_output_delay {*}$outside -min -60 $axi_outputs

# SYSREF (lclk, south)
set outside [at_mean_arrival lclk]
set_input_delay {*}$outside -max 400 [get_ports sysref]
set_input_delay {*}$outside -min 60 [get_ports sysref]

# RESETS
# Each reset is asserted asynchronously and released through its domain's reset synchronizer, so the
# pin gets a bound of one period of its own clock and no hold check.
set_max_delay 888.889 -ignore_clock_latency -from [get_ports lclk_rst_n]
set_false_path -hold -from [get_ports lclk_rst_n]
# dclk reset pin: same scheme, bound of one dclk period
set_max_delay 1333.334 -ignore_clock_latency -from [get_ports dclk_rst_n]
set_false_path -hold -from [get_ports dclk_rst_n]
# aclk reset pin: same scheme, bound of one aclk period
set_max_delay 1777.778 -ignore_clock_latency -from [get_ports aclk_rst_n]
set_false_path -hold -from [get_ports aclk_rst_n]
# wclk reset pin: same scheme, bound of one wclk period
set_max_delay 888.889 -ignore_clock_latency -from [get_ports wclk_rst_n]
set_false_path -hold -from [get_ports wclk_rst_n]

# WORD CLOCK CROSSINGS
# wclk is asynchronous to lclk, so each crossing is bounded by one wclk period of data delay and has no
# hold check. The lane words are read from FIFO entries that the run flag, carried over by a
# synchronizer, has held still for several wclk cycles.
set lane_entries [get_cells {g_lane*.fifo.entry*_reg}]
set_max_delay 888.889 -ignore_clock_latency -from $lane_entries -to [get_clocks wclk]
set_false_path -hold -from $lane_entries -to [get_clocks wclk]
# Lane run flag into the first stages of its two wclk synchronizers, one on each wclk edge. The
# lane start edge is chosen by comparing wclk with a dclk falling-edge reference a quarter lclk
# period (222 ps) from the lclk edge, and that reference reaches wclk through the frame path below.
# The two paths are bounded alike at 150 ps, so that their difference, which moves the detector's
# threshold against this flag's own, stays well inside the quarter period. No hold check.
set lane_run_sync [get_cells {lane_run_crossing.stage1* lane_run_falling_crossing.stage1*}]
set_max_delay 150 -ignore_clock_latency -from [get_clocks lclk] -to $lane_run_sync
set_false_path -hold -from [get_clocks lclk] -to $lane_run_sync
# dclk frame reference into the first stage of its wclk synchronizer: 150 ps as above, no hold check
set frame_sync [get_cells {lane_edge_choice.frame_crossing.stage1*}]
set_max_delay 150 -ignore_clock_latency -from [get_clocks dclk] -to $frame_sync
set_false_path -hold -from [get_clocks dclk] -to $frame_sync
# Phase detector result into its lclk synchronizer. The bits stay still for sixteen wclk cycles
# before valid rises and the lclk side waits for valid in two cycles, so one lclk period only sets
# the decision time. No hold check.
set decision_sync [get_cells {lane_edge_choice.decision_crossing.stage1*}]
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks wclk] -to $decision_sync
set_false_path -hold -from [get_clocks wclk] -to $decision_sync
# Lane edge select into its wclk synchronizer. It changes only after the run flag has been low for
# eight lclk cycles and eight before it rises again, so one wclk period is ample. No hold check.
set select_sync [get_cells {lane_edge_choice.select_crossing.stage1*}]
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks lclk] -to $select_sync
set_false_path -hold -from [get_clocks lclk] -to $select_sync
# wclk reset into the first stage of its lclk synchronizer: same bound, no hold check
set wclk_reset_sync [get_cells {wclk_reset_crossing.stage1*}]
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks wclk] -to $wclk_reset_sync
set_false_path -hold -from [get_clocks wclk] -to $wclk_reset_sync

# SCAN PORTS
# The chains carry nothing in this mode. Each scan port is held to its chain's clock (chains 0 to 8 on
# lclk, 9 to 13 on dclk, 14 on aclk, 15 on wclk) with half a period on either side.
foreach {clock first last} {lclk 0 8 dclk 9 13 aclk 14 14 wclk 15 15} {
  set outside [at_mean_arrival $clock]
  set half [expr {[get_property [get_clocks $clock] period] / 2}]
  for {set chain $first} {$chain <= $last} {incr chain} {
    set_input_delay {*}$outside -max $half [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max $half [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
  }
}
