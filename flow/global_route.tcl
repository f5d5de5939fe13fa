source [file dirname [info script]]/layout_setup.tcl

read_db $build_dir/9_repair.odb
read_scenes func
set_dont_use $dont_use_cells
set reports $build_dir/reports

# CLOCK NETS
# Clock nets run on M5 and M6 at twice the width and spacing, which lowers their resistance and keeps
# coupling off them.
create_ndr -name clock_double {*}$clock_ndr
assign_ndr -ndr clock_double -all_clocks

# GLOBAL ROUTE
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_layer_adjustment
global_route -congestion_report_file $reports/congestion_groute.rpt -verbose

# TIMING ON ROUTED ESTIMATES
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $build_dir/10_groute.odb
