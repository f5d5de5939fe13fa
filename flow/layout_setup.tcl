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
