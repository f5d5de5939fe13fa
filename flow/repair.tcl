source [file dirname [info script]]/layout_setup.tcl

# Functional mode first, then shift mode, each in a session of its own. Shift-mode hold buffers sit on
# scan paths, which functional mode does not time.
set mode $::env(MODE)
read_db $build_dir/[dict get {func 8_cts.odb shift 9_repair_func.odb} $mode]
read_scenes $mode
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set_dont_use $dont_use_cells
set reports $build_dir/reports

# TIMING AFTER THE TREE
# check_setup mixes the modes once both are loaded, so the constraints are checked at placement only.
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# REPAIR
# Hold is repaired at every corner at once. The SRAM inputs' 50 ps hold is part of it, and their buffers
# land in the channels beside the macros' pins.
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
# The kit's delay cells are barred with the other sub-unit cells, but they give the most hold per area.
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use [get_lib_cells $hold_delay_cells]

# LEGALIZATION
detailed_placement
check_placement -verbose
global_connect
check_supply_pins

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $build_dir/[dict get {func 9_repair_func.odb shift 9_repair.odb} $mode]
