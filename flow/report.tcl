source [file dirname [info script]]/setup.tcl

read_db $build_dir/7_dpl.odb
read_constraints $::env(SDC_FILE)
set_wire_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
estimate_parasitics -placement
set reports $build_dir/reports

# TIMING
check_constrained $reports/check_setup_placed.txt
set summary [open $reports/timing_summary.txt w]
foreach group {lclk dclk aclk wclk} {
  set path [find_timing_paths -path_group $group -sort_by_slack -group_path_count 1]
  puts $summary [format "%-5s WNS %8.1f ps" $group [get_property $path slack]]
}
puts $summary [format "TNS %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $summary
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/timing_setup.txt
report_checks -path_delay min -group_path_count 3 -digits 1 > $reports/timing_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

# CONGESTION
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose
report_design_area > $reports/area.txt

# PICTURE
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -resolution 0.25 $reports/placed.png
