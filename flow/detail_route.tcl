source [file dirname [info script]]/layout_setup.tcl

read_db $build_dir/11_fill.odb
set reports $build_dir/reports

# DETAILED ROUTE
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1
check_antennas -report_file $reports/antenna.rpt

write_db $build_dir/12_route.odb
