name,figure,value
jtx_link,bench_latency_lclk,102
jtx_link,bench_lclk_per_group,89
jtx_link,bench_power_from_ns,230
jtx_link,bench_power_to_ns,1657
jtx_link,cell_area_um2,9434.98
jtx_link,core_area_um2,31387.8
jtx_link,die_area_um2,33034.8
jtx_link,excepted_endpoints,760
jtx_link,exceptions,26
jtx_link,hold_slack_ns,0.004494
jtx_link,max_delays_ns,4.15
jtx_link,period_ns,0.888889
jtx_link,power_mw,161.175
jtx_link,setup_slack_ns,0.020194
jtx_link,synth_cells,46817
jtx_link,timed_endpoints,50276
jtx_link,wire_length_um,677844
