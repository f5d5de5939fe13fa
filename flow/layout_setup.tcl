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
