source [file dirname [info script]]/layout_setup.tcl

read_db $build_dir/11_fill.odb
set reports $build_dir/reports

# DETAILED ROUTE
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
check_antennas -report_file $reports/antenna.rpt

write_db $build_dir/12_route.odb
