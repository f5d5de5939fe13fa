# Times in ps, loads in fF.

# CLOCKS
create_clock -name sclk -period 10000 [get_ports sclk]
set_clock_uncertainty -setup 300 [get_clocks sclk]
set_clock_uncertainty -hold 8 [get_clocks sclk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks sclk]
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
# Scan shift: every clock mux selects sclk and every scan flop takes SI.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival sclk]

# SCAN PORTS
set_input_delay {*}$outside -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 60 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -60 [get_ports {scan_out[*]}]

# OTHER PORTS
# Functional ports are held by the tester while the chains shift, and get the scan ports' budget.
set inputs [get_ports {smp_data[*] smp_valid obs_in[*] sysref axi_awaddr[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wvalid axi_bready axi_araddr[*] axi_arvalid axi_rready}]
set outputs [get_ports {obs_out[*] lane_data[*] axi_awready axi_wready axi_bresp[*] axi_bvalid axi_arready axi_rdata[*] axi_rresp[*] axi_rvalid}]
set_input_delay {*}$outside -max 2000 $inputs
set_input_delay {*}$outside -min 60 $inputs
set_output_delay {*}$outside -max 2000 $outputs
set_output_delay {*}$outside -min -60 $outputs

# RESETS
# In test mode the reset pins drive the domain resets directly, so the tester holds them like any other
# input and they get the same budget.
set resets [get_ports {lclk_rst_n dclk_rst_n aclk_rst_n wclk_rst_n}]
set_input_delay {*}$outside -max 2000 $resets
set_input_delay {*}$outside -min 60 $resets

# LANE START CROSSINGS
# lane_run_crossing.stage1 and frame_crossing.stage1 are scan flops on the wclk chain. In this mode
# scan_en is held at 1 (case analysis above) and reaches their SE pins through buffers only, and an
# SDFH flop stores SI while SE is 1 (its Liberty function), so the value at D is never stored while the
# chains shift. The gate-level shift test (make check-scan) shifts random patterns through every chain
# and compares each scan_out with its scan_in the chain's length earlier: a chain flop that stored D
# would break that comparison. Their D paths come from lclk and dclk registers, whose trees reach sclk
# 86 to 113 ps before the wclk tree does (run 034, extracted), and hold buffers put in for that skew stay
# in the functional mode, where these paths are bounded at 150 ps (run 022: two 114 ps buffers, 93 ps
# over). A balanced sclk distribution moved the misses to the ports and the sample buffer (run 036).
# So these two D pins get no hold check in this mode; their setup check stays. A capture cycle on
# sclk can race here, and the integration notes ask the test program to mask both flops in capture.
set lane_start_d [get_pins {lane_run_crossing.stage1_reg/D lane_edge_choice.frame_crossing.stage1_reg/D}]
set_false_path -hold -to $lane_start_d

# LANE FIFO READS
# The lane FIFO entries (lclk) into the wclk read registers: the crossing that the functional mode
# bounds at one wclk period with no hold check. The read registers are chain flops as above, so their
# D is not stored while the chains shift, and the same proof holds. Run 023 put three 110 ps hold
# buffers on such D paths for the sclk skew between the two trees, and they lay on the
# functional read path from the read pointer as well: its setup at SS came to -5.6 ps once the ECO
# stage added a fourth cell there. The paths from the read pointer (wclk) keep their hold check.
set lane_entries [get_cells {g_lane*.fifo.entry*_reg}]
set lane_read_d [get_pins {g_lane*.fifo.read_data*_reg/D}]
set_false_path -hold -from $lane_entries -to $lane_read_d
