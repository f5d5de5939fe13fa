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
# A shift session repairs hold without functional setup in view, and a hold buffer on a functional
# path with little setup slack costs the slow corner its setup: on run 017 a 154 ps buffer that shift
# mode asked for at FF sat on the worst functional setup path at SS (+3.1 ps). Each functional session
# therefore writes its endpoints under the guard at SS, and the shift session after it keeps their nets
# untouched, so that their hold is left to the ECO stage, which judges it against functional setup.
set setup_guard 40.0
proc write_setup_guard {file} {
  set out [open $file w]
  foreach path [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 \
      -sort_by_slack -slack_max $::setup_guard] {
    puts $out "[get_full_name [get_property $path endpoint]] [get_property $path slack]"
  }
  close $out
}

# Reads a guard file: a dict of endpoint and functional setup slack.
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

proc guard_nets {file} {
  set nets {}
  dict for {pin slack} [read_setup_guard $file] {
    set sta_pin [get_pins -quiet $pin]
    if {$sta_pin eq ""} continue
    set net [get_nets -quiet -of_objects $sta_pin]
    if {$net ne ""} {
      lappend nets $net
    }
  }
  if {[llength $nets]} {
    set_dont_touch $nets
  }
  puts "setup guard: [llength $nets] nets kept from hold repair"
  return $nets
}
