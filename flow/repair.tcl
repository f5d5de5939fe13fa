source [file dirname [info script]]/layout_setup.tcl

# Functional mode first, then shift mode, each in a session of its own. Shift-mode hold buffers sit on
# scan paths, which functional mode does not time.
set mode $::env(MODE)
read_db $build_dir/[dict get {func 8_cts.odb shift 9_repair_func.odb} $mode]
read_scenes $mode
set_dont_use $dont_use_cells
set reports $build_dir/reports

# GLOBAL ROUTES
# Repair judges the trees on global routes. On the placement model the dclk tree read 40 ps earlier and
# the lclk tree 100 ps wider than on the routes (cts.tcl), so hold was repaired for clock arrivals that
# the routed trees do not have: on run 017 a 154 ps hold buffer sat on the worst setup path at SS
# (samples.hold_data[41] on dclk to samples.entry[553] on lclk), whose capture leaf reads 81 ps earlier
# than its launch leaf once routed.
global_route_settings
global_route -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# REPAIR
# Hold is repaired at every corner at once. The SRAM inputs' 50 ps hold is part of it, and their buffers
# land in the channels beside the macros' pins. Hold buffers keep the setup margin, so that a path with
# little setup slack gets none.
global_route -start_incremental
# In functional mode scan_en and test_mode are freed from their case analysis for the electrical
# repair, as in the detailed placement stage, so that their trees are judged on the global routes too.
if {$mode eq "func"} {
  unset_case_analysis [get_ports {scan_en test_mode}]
}
repair_design -max_wire_length $max_wire_length
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
# The kit's delay cells are barred with the other sub-unit cells, but they give the most hold per area.
unset_dont_use [get_lib_cells $hold_delay_cells]
if {$mode eq "func"} {
  write_setup_guard $reports/setup_guard_repair.txt
}
set guarded [guard_nets $reports/setup_guard_repair.txt $hold_margin $mode]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent $hold_buffer_percent
if {[llength $guarded]} {
  unset_dont_touch $guarded
}
set_dont_use [get_lib_cells $hold_delay_cells]

# LEGALIZATION
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect
check_supply_pins

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
foreach net [[ord::get_db_block] getNets] {
  $net clearGuides
}
write_db $build_dir/[dict get {func 9_repair_func.odb shift 9_repair.odb} $mode]
