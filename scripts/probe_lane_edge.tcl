# Diagnostic, not a check: the arrivals that make up the lane start edge offset d (scripts/check_lane_edge.tcl)
# at SS under the functional constraints with every derate set to 1, on one database (PROBE_DB), with the
# placement estimate of the clock stage or, where PROBE_SPEF names one, with extracted parasitics. It
# prints one "ARR" line a pin and the offset's two parts at their centre, and names no verdict.
#
#   BUILD_DIR=build/flow SDC_FILE=constraints/jtx_link.func.sdc PROBE_DB=build/flow/8_cts.odb PROBE_SPEF= \
#     openroad -no_init -exit scripts/probe_lane_edge.tcl
set flow_dir [file dirname [file normalize [info script]]]/../flow
source $flow_dir/setup.tcl
source $flow_dir/layout_config.tcl
read_db $::env(PROBE_DB)
set_wire_parasitics
if {$::env(PROBE_SPEF) ne ""} {
  read_spef $::env(PROBE_SPEF)
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
foreach kind {-early -late} {
  set_timing_derate $kind -cell_delay 1.0
  set_timing_derate $kind -net_delay 1.0
  set_timing_derate $kind -cell_delay 1.0 [get_lib_cells */fakeram7_256x32]
}

# Centre of the late and early arrivals over the edges named; an arrival that cannot be read is an error.
proc centre {pin edges} {
  set late {}
  set early {}
  foreach edge $edges {
    lappend late [get_property [get_pins $pin] arrival_max_$edge]
    lappend early [get_property [get_pins $pin] arrival_min_$edge]
  }
  foreach value [concat $late $early] {
    if {$value eq "" || ![string is double -strict $value] || abs($value) > 1e6} {
      error "probe: no arrival at $pin"
    }
  }
  set value [expr {([tcl::mathfunc::max {*}$late] + [tcl::mathfunc::min {*}$early]) / 2.0}]
  puts [format "ARR %-48s %s %8.1f ps" $pin $edges $value]
  return $value
}

set lclk_period [get_property [get_clocks lclk] period]
set flag_clock [centre framer.lane_run_reg/CLK rise]
set flag [centre lane_run_crossing.stage1_reg/D {rise fall}]
set wclk [centre lane_run_crossing.stage1_reg/CLK rise]
set frame_clock [centre lane_edge_choice.frame_reg/CLK fall]
set frame [centre lane_edge_choice.frame_crossing.stage1_reg/D {rise fall}]
set frame_wclk [centre lane_edge_choice.frame_crossing.stage1_reg/CLK rise]
set frame_part [expr {$frame - 0.75 * $lclk_period - $frame_wclk}]
set flag_part [expr {$flag - $wclk}]
puts [format "PROBE frame part %.1f ps (dclk at the frame flop %.1f, its data path %.1f), flag part %.1f ps (lclk at the flag flop %.1f, its data path %.1f), wclk %.1f and %.1f ps, d %.1f ps" \
  $frame_part [expr {$frame_clock - 0.75 * $lclk_period}] [expr {$frame - $frame_clock}] \
  $flag_part $flag_clock [expr {$flag - $flag_clock}] $frame_wclk $wclk [expr {$frame_part - $flag_part}]]
