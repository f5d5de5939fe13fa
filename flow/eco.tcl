source [file dirname [info script]]/layout_setup.tcl

# Functional mode first, then shift mode, each in a session of its own on the routed database.
set mode $::env(MODE)
read_db $build_dir/[dict get {func 12_route.odb shift 13_eco_func.odb} $mode]
read_scenes $mode
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set reports $build_dir/reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# EXTRACTED TIMING
proc extract {} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
}

# failing endpoints of one kind over every scene, worst first, slack in ps
proc failing {kind margin} {
  set found {}
  foreach path [find_timing_paths -path_delay $kind -group_path_count 5000 -endpoint_path_count 1 \
      -sort_by_slack -slack_max [expr {$margin * 1e-12}]] {
    set pin [get_full_name [get_property $path endpoint]]
    if {![dict exists $found $pin]} {
      dict set found $pin [expr {[get_property $path slack] * 1e12}]
    }
  }
  return $found
}

proc worst {kind pin} {
  set slack [get_property [get_pins $pin] [dict get {max slack_max min slack_min} $kind]]
  expr {$slack eq "" || $slack eq "INF" ? 1e6 : $slack * 1e12}
}

extract
set setup_misses [failing max 0]
set hold_misses [failing min 0]
puts [format "eco %s: before, %d setup and %d hold endpoints failing" $mode [dict size $setup_misses] [dict size $hold_misses]]
report_worst_slack -max
report_worst_slack -min

# The resizer cannot work on extracted parasitics (EST-0104), so the edits are made on the database
# directly and judged by the timer on the extracted nets. The few new nets carry no parasitics until
# the next extraction.
set added {}

# SETUP: HOLD BUFFERS TAKEN OUT
# A hold buffer that repair put on a crossing at placement can cost the slow corner its setup once the
# trees are routed. Hold buffers on a failing path are taken out one at a time from the endpoint back,
# and each stays out only where every endpoint behind it keeps its hold margin.
proc remove_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  return [list $input $loads]
}

proc restore_buffer {name master input loads} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  return $inst
}

proc hold_buffers_on {pin} {
  set buffers {}
  foreach path [find_timing_paths -path_delay max -to [get_pins $pin] -group_path_count 1] {
    foreach point [get_property $path points] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $point pin]]]
      if {$inst ne "NULL" && [string match HB* [[$inst getMaster] getName]] && [lsearch $buffers $inst] < 0} {
        lappend buffers $inst
      }
    }
  }
  lreverse $buffers
}

set removed 0
dict for {pin slack} $setup_misses {
  foreach inst [hold_buffers_on $pin] {
    if {[worst max $pin] >= 0} break
    set name [$inst getName]
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set endpoints [get_fanout -from [get_pins $name/Y] -endpoints_only]
    lassign [remove_buffer $inst] input loads
    set hold Inf
    foreach endpoint $endpoints {
      set hold [expr {min($hold, [worst min [get_full_name $endpoint]])}]
    }
    if {$hold < $hold_margin} {
      set inst [restore_buffer $name $master $input $loads]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      continue
    }
    incr removed
  }
}

# HOLD: DELAY CELLS AHEAD OF THE ENDPOINT
# Each failing endpoint gets one delay cell on its own pin, the smallest that meets the hold margin
# without breaking setup at the slow corner.
set delay_cells {}
foreach pattern $hold_delay_cells {
  lappend delay_cells [[ord::get_db] findMaster [get_name [lindex [get_lib_cells $pattern] 0]]]
}
set inserted 0
set unmet {}
dict for {pin slack} $hold_misses {
  if {[worst min $pin] >= $hold_margin} continue
  set sta_pin [get_pins $pin]
  set iterm [sta::sta_to_db_pin $sta_pin]
  set net [$iterm getNet]
  set name eco_hold_$inserted
  set inst [odb::dbInst_create $block [lindex $delay_cells 0] $name]
  set output [odb::dbNet_create $block ${name}_net]
  [$inst findITerm A] connect $net
  $iterm disconnect
  $iterm connect $output
  [$inst findITerm Y] connect $output
  lassign [$iterm getAvgXY] found x y
  $inst setLocation [expr {$x - 2 * $dbu}] $y
  $inst setPlacementStatus PLACED
  foreach master $delay_cells {
    $inst swapMaster $master
    if {[worst min $pin] >= $hold_margin} break
  }
  if {[worst max $pin] < 0 || [worst min $pin] < $hold_margin} {
    lappend unmet [format "%s hold %.1f setup %.1f" $pin [worst min $pin] [worst max $pin]]
  }
  lappend added $inst
  incr inserted
}
puts [format "eco %s: %d hold buffers taken out, %d delay cells added" $mode $removed $inserted]
foreach line $unmet {
  puts "eco $mode: not met: $line"
}

# PLACE THE CHANGES
# The new cells are legalized while every other cell stays locked. Fill comes out first, in the
# functional session, to make room.
if {$mode eq "func"} {
  remove_fillers
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ROUTE
# After the shift-mode edits the block is routed again whole: every signal wire is taken out and routed
# from fresh global routes. An incremental route on the old guides broke the connectivity of thousands of
# untouched nets in the trial on run 010, so only a full route is trusted here.
if {$mode eq "shift"} {
  foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -congestion_report_file $reports/congestion_eco.rpt -verbose
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
  filler_placement $filler_cells
  global_connect
  check_placement -verbose
  check_supply_pins
  check_antennas -report_file $reports/antenna_final.rpt

  # Extraction drops the router's patches, so the database is written first.
  write_db $build_dir/final.odb
  write_def $build_dir/final.def
  write_verilog $build_dir/final.v
  extract
  puts [format "eco %s: after the route, %d setup and %d hold endpoints failing" $mode \
    [dict size [failing max 0]] [dict size [failing min 0]]]
  report_worst_slack -max
  report_worst_slack -min
} else {
  write_db $build_dir/13_eco_func.odb
}
