source [file dirname [file normalize [info script]]]/../flow/layout_setup.tcl

# Hold slack of every endpoint under 60 ps in one mode, over the three corners, either on the global
# routes of the global-route database or on the extracted routes of the routed database. The two lists
# of one run give the margin that hold repair on global routes must keep.
set mode $::env(MODE)
set source $::env(SOURCE)
read_db $::env(COMPARE_DB)
read_scenes $mode
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
if {$source eq "groute"} {
  global_route_settings
  global_route
  estimate_parasitics -global_routing
} elseif {$source eq "extracted"} {
  extract_routed [file rootname $::env(COMPARE_OUT)].spef
} else {
  error "SOURCE must be groute or extracted"
}

set out [open $::env(COMPARE_OUT) w]
set count 0
foreach path [find_timing_paths -path_delay min -group_path_count 200000 -endpoint_path_count 1 \
    -sort_by_slack -slack_max 60] {
  puts $out "[get_full_name [get_property $path endpoint]] [get_property $path slack]"
  incr count
}
close $out
if {$count == 0} {
  error "no endpoint under 60 ps of hold slack"
}
puts "compare: $count endpoints written to $::env(COMPARE_OUT)"
