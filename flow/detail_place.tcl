source [file dirname [info script]]/setup.tcl

read_db $build_dir/6_stitch.odb
read_constraints $::env(SDC_FILE)
set_wire_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use_cells

# ELECTRICAL REPAIR
# The resizer leaves nets under case analysis alone, so scan_en is freed while the slew and fanout
# repair runs, to give its thousands of SE pins a buffer tree.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# LEGALIZATION
# Cells that global placement left over the macro field are moved as far as the next free rows.
detailed_placement -max_displacement {60 60}
check_placement -verbose
global_connect
check_supply_pins

write_db $build_dir/7_dpl.odb
