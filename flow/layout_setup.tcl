source [file dirname [file normalize [info script]]]/setup.tcl
source $flow_dir/layout_config.tcl

# One mode at the three corners, one scene each, with the clock trees propagated. SS is read already.
# The SRAM has a typical view only, which serves every corner. The scenes and the wire model come first
# and the SDC after them, because its port budgets measure the tree in every scene. A session holds one
# mode only: the port budgets' measurement fails on the other mode's clocks.
proc read_scenes {mode} {
  global macro_lib
  suppress_message STA 1111
  suppress_message STA 1140
  foreach corner {TT FF} {
    foreach lib [corner_libs $corner] {
      read_liberty $lib
    }
  }
  set_mode $mode
  foreach corner {SS TT FF} {
    define_scene ${mode}_$corner -mode $mode -liberty [concat [corner_libs $corner] $macro_lib]
  }
  sta::set_cmd_scene [sta::find_scene ${mode}_SS]
  set_wire_parasitics
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_constraints $::env([dict get {func SDC_FILE shift SDC_SHIFT_FILE} $mode])
}

# GLOBAL ROUTE SETTINGS
# Layers, their adjustments and the clock nets' topology, the same in every session that routes globally.
proc global_route_settings {} {
  global min_routing_layer max_routing_layer min_clock_layer route_layer_adjustments clock_routing_alpha
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set_routing_alpha $clock_routing_alpha -clock_nets
}

# EXTRACTED TIMING
# Extraction of the routed nets with the cuts' resistance, written as SPEF and read back. The timer takes
# the extracted parasitics only from a SPEF: straight after extract_parasitics it kept the placement
# estimate that read_scenes had made, and on run 011's routed database the ECO stage and the timing
# report judged every path on that estimate (functional setup +15.3 ps where sign-off read -5.0 ps on
# the final database). Read back, the same database gives sign-off's -5.0 ps.
proc extract_routed {spef} {
  global platform_dir
  set_cut_resistance
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  report_parasitic_annotation
}

# SETUP GUARD
# Hold repair buffers the first net of a failing path that it may, most often the launching register's
# own, and a cell put there for the endpoints short of hold delays every endpoint behind the same gate.
# On run 034 the global-route stage's functional session put HB4xp67 cells of about 140 ps at SS on the
# launching nets of the sample buffer, for endpoints under the 10 ps target at FF, and the worst setup
# path on its global routes (+5.1 ps) ran through one to an endpoint that read 26 ps of hold at FF
# without it. A shift session cannot see that cost at all (run 017). Each functional session therefore
# writes the pins, endpoints and cell inputs alike, whose setup slack at SS is under the guard, and each
# hold repair keeps untouched the nets that feed such a pin while it is short of hold, so that the cell
# goes on a later net, right before the endpoints that need it. A functional session leaves a cell
# right before an endpoint to its own setup check; a shift session keeps that net as well, and the ECO
# stage judges its hold against functional setup. The guard is the setup margin and the slowest delay
# cell at SS (186 ps on run 034's repair database), rounded up.
set setup_guard 200.0
proc write_setup_guard {file} {
  set guarded {}
  foreach path [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 \
      -sort_by_slack -slack_max $::setup_guard] {
    dict set guarded [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  foreach pin [get_pins -filter "direction == input" */*] {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || $slack >= $::setup_guard} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set guarded [get_full_name $pin] $slack
    }
  }
  set out [open $file w]
  dict for {name slack} $guarded {
    puts $out [list $name $slack]
  }
  close $out
}

# Reads a guard file: a dict of pin or port and functional setup slack.
proc read_setup_guard {file} {
  if {![file exists $file]} {
    error "no setup guard $file from the functional session"
  }
  set guard {}
  set in [open $file]
  foreach line [split [read $in] "\n"] {
    if {$line eq ""} continue
    if {[llength $line] != 2} {
      error "$file: unread line $line"
    }
    dict set guard {*}$line
  }
  close $in
  return $guard
}

proc guard_nets {file hold_margin mode} {
  set nets {}
  set missing 0
  dict for {name slack} [read_setup_guard $file] {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
      set endpoint [expr {[$master isSequential] || [$master isBlock]}]
    } else {
      set pin [get_ports -quiet $name]
      set endpoint 1
    }
    if {$pin eq ""} {
      incr missing
      continue
    }
    if {$endpoint && $mode eq "func"} continue
    set hold [get_property $pin slack_min]
    if {![string is double -strict $hold] || $hold >= $hold_margin} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      lappend nets $net
    }
  }
  set nets [lsort -unique $nets]
  if {[llength $nets]} {
    set_dont_touch $nets
  }
  puts "setup guard: [llength $nets] nets kept from hold repair, $missing guarded names not found"
  return $nets
}
