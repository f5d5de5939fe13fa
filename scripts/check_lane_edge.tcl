# Margin of the lane start edge on the routed database, at one corner (CORNER) in a session of its own.
#
# The lane run flag leaves framer.lane_run_reg on an lclk edge and is sampled by two wclk synchronizers,
# lane_run_crossing on the rising wclk edge and lane_run_falling_crossing on the falling one. The
# detector samples a dclk falling-edge frame, which changes 0.75 lclk periods after a common edge of
# lclk and dclk, on wclk through lane_edge_choice.frame_crossing, and picks the synchronizer whose wclk
# edge lies farther from the flag's transition. With ideal clocks and equal data paths that edge is at
# least a quarter lclk period (222.2 ps) from the transition. Every difference between the two paths, as
# each capture flop sees it, moves the detector's threshold against the flag's own transition:
#
#   d = (frame arrival at its first stage - 0.75 T - that stage's wclk arrival)
#     - (flag arrival at a first stage - that stage's wclk arrival, less half a wclk period if falling)
#
# which holds the lclk-to-dclk tree offset, the two data paths and the wclk skew between the capture
# flops (design review, S1b). The design plan (Clocks) keeps the edge's margin while |d| stays within
# 150 ps, which leaves at least 72.2 ps of the quarter period for the first stage's setup and hold
# window and for wclk jitter. Each arrival is read late and early under the functional constraints with
# their derates, and d is taken at its two extremes, with one exception: the two first stages of each
# comparison hang on one wclk tree, and their clock path up to its last common pin is one chain of
# buffers and wires, which cannot be slow for one stage and fast for the other. That part is read at one
# derate, late or early, whichever gives the wider d, as the removal of clock reconvergence pessimism
# does in timing sign-off. The launching clocks, lclk and dclk, enter by ports of their own and keep
# their extremes.
#
# Prints one "LANE EDGE" line for each synchronizer and a verdict line "LANE EDGE PASS CORNER" or
# "LANE EDGE FAIL CORNER". An arrival that cannot be read is an error, and the caller then sees no
# verdict line.
set flow_dir [file dirname [file normalize [info script]]]/../flow
source $flow_dir/config.tcl
source $flow_dir/layout_config.tcl
set corner $::env(CORNER)
set_thread_count $thread_count

source $platform_dir/liberty_suppressions.tcl
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_liberty $macro_lib
read_db $::env(CHECK_DB)
read_spef $::env(VIEWS_DIR)/${design_name}_$corner.spef
report_parasitic_annotation
set ::clock_tree_built 1
source $::env(SDC_FILE)
# A fault case may add constraints after the block's own.
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
  source $::env(EXTRA_SDC)
}
set_propagated_clock [all_clocks]

set lclk_period [get_property [get_clocks lclk] period]
set wclk_period [get_property [get_clocks wclk] period]
set quarter [expr {$lclk_period / 4.0}]
set bound 150.0

# Late and early arrival at a pin, over both transitions or over the one named.
proc arrival {pin kind {edges {rise fall}}} {
  set values {}
  foreach edge $edges {
    set value [get_property [get_pins $pin] arrival_${kind}_$edge]
    if {$value eq "" || ![string is double -strict $value] || abs($value) > 1e6} continue
    lappend values $value
  }
  if {![llength $values]} {
    error "lane edge: no $kind arrival at $pin"
  }
  if {$kind eq "max"} {
    return [tcl::mathfunc::max {*}$values]
  }
  return [tcl::mathfunc::min {*}$values]
}

# Clock pins on the path from a register clock pin up to the first cell that is not a buffer, that
# cell's output included, leaf end first.
proc clock_path_pins {pin} {
  set block [ord::get_db_block]
  lassign [split $pin /] inst_name term
  set iterm [[$block findInst $inst_name] findITerm $term]
  set pins {}
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    lappend pins [$inst getName]/[[$driver getMTerm] getName]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    set iterm [$inst findITerm A]
  }
  return $pins
}

proc common_pin {a b} {
  set others [clock_path_pins $b]
  foreach pin [clock_path_pins $a] {
    if {$pin in $others} {
      return $pin
    }
  }
  error "lane edge: $a and $b share no clock pin"
}

# The frame's transitions lie 0.75 lclk periods after a common edge; its launch edge is a dclk falling
# edge, whose time the arrival includes.
set frame_offset [expr {0.75 * $lclk_period}]
set frame_late [expr {[arrival lane_edge_choice.frame_crossing.stage1_reg/D max] - $frame_offset}]
set frame_early [expr {[arrival lane_edge_choice.frame_crossing.stage1_reg/D min] - $frame_offset}]
set frame_clock_late [arrival lane_edge_choice.frame_crossing.stage1_reg/CLK max rise]
set frame_clock_early [arrival lane_edge_choice.frame_crossing.stage1_reg/CLK min rise]
puts [format "lane edge %s: frame at its first stage %.1f to %.1f ps, that stage's wclk %.1f to %.1f ps" \
  $corner $frame_early $frame_late $frame_clock_early $frame_clock_late]

set pass 1
foreach {name edge shift} [list lane_run_crossing rise 0.0 lane_run_falling_crossing fall [expr {$wclk_period / 2.0}]] {
  set flag_late [arrival $name.stage1_reg/D max]
  set flag_early [arrival $name.stage1_reg/D min]
  set clock_late [expr {[arrival $name.stage1_reg/CLK max $edge] - $shift}]
  set clock_early [expr {[arrival $name.stage1_reg/CLK min $edge] - $shift}]
  set high [expr {($frame_late - $frame_clock_early) - ($flag_early - $clock_late)}]
  set low [expr {($frame_early - $frame_clock_late) - ($flag_late - $clock_early)}]
  # The common part of the two wclk paths at one derate: its edge for this synchronizer against the
  # rising edge of the frame's stage, both late or both early.
  set common [common_pin lane_edge_choice.frame_crossing.stage1_reg/CLK $name.stage1_reg/CLK]
  set common_late [expr {[arrival $common max $edge] - $shift - [arrival $common max rise]}]
  set common_early [expr {[arrival $common min $edge] - $shift - [arrival $common min rise]}]
  set high_credit [expr {[arrival $common max $edge] - $shift - [arrival $common min rise] - max($common_late, $common_early)}]
  set low_credit [expr {min($common_late, $common_early) - ([arrival $common min $edge] - $shift - [arrival $common max rise])}]
  set high [expr {$high - $high_credit}]
  set low [expr {$low + $low_credit}]
  set worst [expr {max(abs($high), abs($low))}]
  set margin [expr {$quarter - $worst}]
  if {$worst <= $bound} {
    set verdict ok
  } else {
    set verdict over
    set pass 0
  }
  puts [format "LANE EDGE %s %s: flag %.1f to %.1f ps, wclk %.1f to %.1f ps, common wclk pin %s (%.1f and %.1f ps of pessimism removed), d from %.1f to %.1f ps, |d| at most %.1f ps against %.1f (%s), edge margin %.1f ps of %.1f" \
    $corner $name $flag_early $flag_late $clock_early $clock_late [string map {\\ ""} $common] $low_credit $high_credit $low $high $worst $bound $verdict $margin $quarter]
}
if {$pass} {
  puts "LANE EDGE PASS $corner"
} else {
  puts "LANE EDGE FAIL $corner"
}
