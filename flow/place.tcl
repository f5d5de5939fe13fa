source [file dirname [info script]]/setup.tcl

read_db $build_dir/4_pdn.odb
read_constraints $::env(SDC_FILE)
set_wire_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use_cells

# CHECKS BEFORE PLACEMENT
check_constrained $build_dir/reports/check_setup.txt
check_macros
check_supply_pins

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build_dir/5_gpl.odb
