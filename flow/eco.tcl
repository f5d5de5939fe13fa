source [file dirname [info script]]/layout_setup.tcl

read_db $build_dir/12_route.odb
read_scenes func
set_dont_use $dont_use_cells
set reports $build_dir/reports

# EXTRACTED TIMING
proc extract {} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
}

proc violations {} {
  list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min]
}

extract
lassign [violations] setup hold
puts [format "eco: before, worst setup %.1f ps, worst hold %.1f ps" $setup $hold]

# ROUND
# Only when a scene fails. Fill comes out for the new cells, timing is repaired on the extracted
# parasitics, the moved nets are rerouted, and fill goes back.
if {$setup < 0 || $hold < 0} {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  remove_fillers
  global_route -start_incremental
  if {$hold < 0} {
    repair_timing -hold -hold_margin $hold_margin
  }
  if {$setup < 0} {
    repair_timing -setup -setup_margin $setup_margin
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
  filler_placement $filler_cells
  global_connect
  check_placement -verbose
  check_supply_pins
  extract
  lassign [violations] setup hold
  puts [format "eco: after, worst setup %.1f ps, worst hold %.1f ps" $setup $hold]
}

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
