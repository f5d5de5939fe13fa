source [file dirname [info script]]/setup.tcl

read_db $build_dir/6_stitch.odb
read_constraints $::env(SDC_FILE)
set_wire_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use_cells

# ELECTRICAL REPAIR
# The resizer leaves nets under case analysis alone, so scan_en and test_mode are freed while the slew
# and fanout repair runs, to give the thousands of SE pins a buffer tree and test_mode its long run to
# the clock muxes and reset synchronizers.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# LEGALIZATION
# Cells that global placement left over the macro field are moved as far as the next free rows.
detailed_placement -max_displacement {60 60}
check_placement -verbose
global_connect
check_supply_pins

write_db $build_dir/7_dpl.odb
