source [file dirname [info script]]/layout_setup.tcl

read_db $build_dir/7_dpl.odb
read_constraints $::env(SDC_FILE)
set_wire_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the registers.
# Their clock pins are taken off the net here and hung on the nearest register leaf after the tree.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm $macro_clock_pin]
    lappend srams [list $inst [$pin getNet]]
    $pin disconnect
  }
}

# CLOCK CELLS
# The gates drive subtrees of up to 256 flops, and the tree builder balances every other branch against
# them, so a stronger gate shortens the whole tree. The clock muxes take the clock buffers' flavour.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    $inst swapMaster [[ord::get_db] findMaster $clock_gate_cell]
  }
}
foreach clock {lclk dclk aclk wclk} {
  set mux [$block findInst $clock\_select.select_gate]
  regsub {_ASAP7_75t_\w+$} [[$mux getMaster] getName] _ASAP7_75t_L flavour
  $mux swapMaster [[ord::get_db] findMaster $flavour]
}

# TREE
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter -apply_ndr none
set_propagated_clock [all_clocks]

# Leaf nets of one root: nets reached through the tree's buffers, which drive flop clock pins.
proc leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        # dummy loads drive nothing
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[$inst getMaster] getName]]} {
        set leaf 1
      }
    }
    if {$leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

# A clock pin that should not hang on the tree as it was built gets a leaf buffer of its own: a copy of
# the nearest leaf buffer of its tree, fed from the same parent net and set beside the pin, so that it is
# clocked with that leaf's flops.
set dbu [$block getDbUnitsPerMicron]
proc own_leaf {pin root suffix} {
  global block dbu
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance Inf
  foreach net [leaf_nets $root] {
    lassign [[$net getFirstOutput] getAvgXY] found bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no leaf under [$root getName] for [[$pin getInst] getName]"
  }
  set leaf_buffer [[$best getFirstOutput] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_$suffix]
  set net [odb::dbNet_create $block clknet_$suffix]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  if {[$pin getNet] ne "NULL"} {
    $pin disconnect
  }
  $pin connect $net
  $buffer setLocation [expr {$x - 2 * $dbu}] $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clocked by %s from %s" [[$pin getInst] getName] [$buffer getName] [$parent getName]]
}

# Each SRAM clock pin loads a leaf as much as 25 flops, so it gets a leaf of its own.
foreach entry $srams {
  lassign $entry sram root
  set pin [$sram findITerm $macro_clock_pin]
  regsub -all {[^A-Za-z0-9]+} [string map {.memory.macro ""} [$sram getName]] _ suffix
  own_leaf $pin $root sram_[string trim $suffix _]
}

# A register that the tree builder left on a trunk net far from the trunk's driver gets a leaf of its
# own. Run 022 hung the falling-edge lane_edge_choice.frame_reg on a dclk trunk 112 um from its BUFx12f,
# and its clock pin read 87.5 ps of slew at TT against 60 ps.
set trunk_reach 50.0
set far_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [string match clknet_leaf_* [$net getName]] || [string match clknet_sram_* [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  lassign [$driver getAvgXY] found x0 y0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
    lassign [$iterm getAvgXY] found x y
    if {(abs($x - $x0) + abs($y - $y0)) / double($dbu) > $trunk_reach} {
      lappend far_pins $iterm
    }
  }
}
foreach pin $far_pins {
  # the tree's root is the net above the chain of buffers
  set root [$pin getNet]
  while {1} {
    set driver [$root getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set root [[[$driver getInst] findITerm A] getNet]
  }
  regsub -all {[^A-Za-z0-9]+} [[$pin getInst] getName] _ suffix
  own_leaf $pin $root [string trim $suffix _]
}
puts "cts: [llength $far_pins] registers on trunks given leaves of their own"

# CLOCK NETS
repair_clock_nets
detailed_placement

# WIRE DELAY ON GLOBAL ROUTES
# The placement model reads long clock nets short: across the macro field they detour on M5 to M7, and
# on the global routes dclk came out 40 ps later and lclk 100 ps wider than on this model. The tree is
# therefore routed once as the global-route stage will route it, and every register keeps the difference
# between the two readings as an offset. Trim, lift and padding below judge the placement
# reading plus that offset, so they need no further routing.
global_route_settings
global_route -allow_congestion

proc clock_pin_arrivals {} {
  set arrivals {}
  foreach clock {lclk dclk aclk wclk} {
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
      if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
      dict set arrivals [get_full_name $pin] [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    }
  }
  return $arrivals
}

estimate_parasitics -global_routing
set routed [clock_pin_arrivals]
estimate_parasitics -placement
set route_offset {}
dict for {pin arrival} [clock_pin_arrivals] {
  dict set route_offset $pin [expr {[dict get $routed $pin] - $arrival}]
}
foreach net [$block getNets] {
  $net clearGuides
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers

# Arrival of a register or SRAM clock pin at SS on the global-route reading.
proc routed_arrival {pin} {
  set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
  set name [get_full_name $pin]
  if {[dict exists $::route_offset $name]} {
    set arrival [expr {$arrival + [dict get $::route_offset $name]}]
  }
  return $arrival
}

# DELAY BUFFER TRIM
# The tree builder balances the gated branches and the free registers against its own estimate of the
# latest branch with chains of delay buffers, and overshoots by 40 ps and more at six lanes. Each round
# takes out the delay buffer with the most register delay behind it, as long as those registers' earliest
# arrival less the buffer's delay stays above the clock's earliest register. The spread then shrinks from
# the top and never widens at the bottom. SRAM clock pins count as registers here.
proc register_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $cell]} continue
    dict set arrivals [get_full_name $pin] [routed_arrival $pin]
  }
  return $arrivals
}

proc registers_behind {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match ICG* $master]} {
      set output [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
      if {$output ne "NULL"} {
        lappend pins {*}[registers_behind $output]
      }
    } else {
      lappend pins [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]
    }
  }
  return $pins
}

proc remove_clock_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}

proc trim_delay_buffers {clock report} {
  set block [ord::get_db_block]
  while {1} {
    set arrivals [register_arrivals $clock]
    set floor [tcl::mathfunc::min {*}[dict values $arrivals]]
    set best ""
    set best_gain 0.0
    foreach inst [$block getInsts] {
      if {![string match delaybuf_*_$clock [$inst getName]]} continue
      set delay [expr {[get_property [get_pins [$inst getName]/Y] arrival_max_rise] \
        - [get_property [get_pins [$inst getName]/A] arrival_max_rise]}]
      set behind [lmap pin [registers_behind [[$inst findITerm Y] getNet]] {
        if {[dict exists $arrivals $pin]} {dict get $arrivals $pin} else continue
      }]
      if {![llength $behind]} continue
      set gain [expr {$delay * [llength $behind]}]
      if {[tcl::mathfunc::min {*}$behind] - $delay >= $floor && $gain > $best_gain} {
        set best $inst
        set best_gain $gain
        set best_line [format "%-5s removed %-20s %5.1f ps before %5d registers" $clock [$inst getName] $delay [llength $behind]]
      }
    }
    if {$best eq ""} break
    remove_clock_buffer $best
    puts $report $best_line
    estimate_parasitics -placement
  }
}

estimate_parasitics -placement
set report [open $build_dir/reports/clock_trim.txt w]
foreach clock {lclk dclk aclk wclk} {
  trim_delay_buffers $clock $report
}
close $report

# EARLY BRANCHES
# The trim only takes delay out, so a branch that is early for its short wiring stays early. While a
# clock's mean lies below the target, the branch with the most registers that all lie more than the skew
# goal under the clock's latest register gets one pad buffer ahead of it. The spread then shrinks from the
# bottom, and the padding at the root that follows is shorter by as much.
proc clock_cells {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match ICG* $master]} {
      lappend cells $inst
      set output [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
      if {$output ne "NULL"} {
        lappend cells {*}[clock_cells $output]
      }
    }
  }
  return $cells
}

proc mean_insertion {arrivals} {
  set values [dict values [dict filter $arrivals script {pin arrival} {expr {![string match */$::macro_clock_pin $pin]}}]]
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc lift_early_branches {clock report} {
  global clock_skew_goal clock_pad_buffer clock_pad_step
  set block [ord::get_db_block]
  set mux [$block findInst $clock\_select.select_gate]
  set step $clock_pad_step
  set count 0
  while {1} {
    set arrivals [register_arrivals $clock]
    set mean [mean_insertion $arrivals]
    if {$mean + $step / 2 >= [clock_target $clock]} break
    set goal [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] - $clock_skew_goal}]
    set best ""
    set best_count 0
    foreach inst [clock_cells [[$mux findITerm Y] getNet]] {
      set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
      set net [[$inst findITerm $output] getNet]
      if {$net eq "NULL"} continue
      set behind [lmap pin [registers_behind $net] {
        if {[dict exists $arrivals $pin]} {dict get $arrivals $pin} else continue
      }]
      if {![llength $behind] || [tcl::mathfunc::max {*}$behind] + $step > $goal} continue
      if {[llength $behind] > $best_count} {
        set best $inst
        set best_count [llength $behind]
      }
    }
    if {$best eq ""} break

    set input [$best findITerm [expr {[string match ICG* [[$best getMaster] getName]] ? "CLK" : "A"}]]
    set parent [$input getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_pad_buffer] ${clock}_lift_$count]
    set net [odb::dbNet_create $block ${clock}_lift_net_$count]
    $net setSigType CLOCK
    $input disconnect
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $input connect $net
    lassign [$best getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    set delay [expr {[get_property [get_pins [$buffer getName]/Y] arrival_max_rise] \
      - [get_property [get_pins [$buffer getName]/A] arrival_max_rise]}]
    set step [expr {max($step, $delay)}]
    puts $report [format "%-5s lifted %-44s %5.1f ps before %5d registers" $clock [$best getName] $delay $best_count]
    incr count
  }
}

set report [open $build_dir/reports/clock_lift.txt w]
foreach clock {lclk dclk aclk wclk} {
  lift_early_branches $clock $report
}
close $report

# INSERTION PADDING
# Every domain is built to the neighbours' insertion, so a short tree is padded with buffers between its
# clock mux and the tree's root until its registers' mean arrival at SS is within half a pad of the target.
proc insertion {clock} {
  set sum 0.0
  set count 0
  set low Inf
  set high -Inf
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $cell] || [string match fakeram* $cell]} continue
    set arrival [routed_arrival $pin]
    set sum [expr {$sum + $arrival}]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
    incr count
  }
  list [expr {$sum / $count}] $low $high
}

estimate_parasitics -placement
set report [open $build_dir/reports/clock_padding.txt w]
foreach clock {lclk dclk aclk wclk} {
  set mux [$block findInst $clock\_select.select_gate]
  lassign [[$mux findITerm Y] getAvgXY] found x y
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  lassign [insertion $clock] before low high
  set mean $before
  set step $clock_pad_step
  set pads 0
  while {$mean + $step / 2 < [clock_target $clock]} {
    if {$pads >= $clock_pads_max} {
      error "$clock still at [format %.1f $mean] ps after $pads pads"
    }
    set net [[$mux findITerm Y] getNet]
    insert_buffer -net [$net getName] -buffer_cell $clock_pad_buffer -location $location \
      -buffer_name ${clock}_pad_$pads -net_name ${clock}_pad_net_$pads
    estimate_parasitics -placement
    set previous $mean
    lassign [insertion $clock] mean low high
    set step [expr {$mean - $previous}]
    incr pads
  }
  puts $report [format "%-5s before %6.1f ps, %2d pads, after %6.1f ps (%6.1f to %6.1f)" $clock $before $pads $mean $low $high]
}
close $report

# LANE START EDGE
# The detector's threshold moves against the lane run flag's transition by the offset d that
# scripts/check_lane_edge.tcl reads: the frame's arrival at its first stage less that stage's wclk edge,
# less the flag's arrival at a synchronizer's first stage less that stage's wclk edge. Every buffer of
# the kit passes a falling edge 9 to 14% slower than a rising one at SS, so on run 024's final
# database the dclk falling edge reached lane_edge_choice.frame_reg about 38 ps after lclk reached
# framer.lane_run_reg, and the falling wclk edge reached lane_run_falling_crossing.stage1_reg about
# 30 ps after the rising edge reached lane_run_crossing.stage1_reg on the same leaf, through the pad
# chain; d stood near 47 ps (rising) and 77 ps (falling) at its centre. Each of the two falling-edge
# flops therefore takes the tap on its own tree path that brings its d nearest zero: its present net,
# or a leaf buffer of its own beside it fed from a net higher on its path, up to the first pad buffer.
# The frame's tap moves both offsets, so it is set first against the rising synchronizer, and the
# falling synchronizer's tap then against the falling one. Both flops only launch or capture a
# crossing into a synchronizer's first stage, which has a bound on its data delay and no hold check.
# A tap is taken only where the flop's clock stays inside the domain's skew target, less a margin,
# from the latest other register of its domain: on run 030 the frame's tap on the root net of dclk
# (d 12.0 ps, against 39.7 one level lower) clocked it at 280.0 ps at this stage and 274.6 ps at SS on
# the extracted routes, and dclk's skew read 82.5 ps against the 80 ps target. The margin covers the
# change of the flop's lead from this stage's placement estimate to the extracted routes.
set lane_edge_skew_margin 15.0
proc clock_arrival {pin} {
  set early [get_property [get_pins $pin] arrival_min_rise]
  set late [get_property [get_pins $pin] arrival_max_rise]
  if {$early eq "" || $late eq "" || abs($early) > 1e6 || abs($late) > 1e6} {
    error "lane edge: no clock arrival at $pin"
  }
  expr {($early + $late) / 2.0}
}

# The earliest and latest clock arrival of the domain's registers other than one.
proc domain_span {clock skip} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $cell] || [string match fakeram* $cell] || [get_full_name $pin] eq $skip} continue
    lappend arrivals [clock_arrival [get_full_name $pin]]
  }
  if {![llength $arrivals]} {
    error "lane edge: $clock reaches no other register"
  }
  list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
}

proc mid_arrival {pin edges} {
  set late {}
  set early {}
  foreach edge $edges {
    lappend late [get_property [get_pins $pin] arrival_max_$edge]
    lappend early [get_property [get_pins $pin] arrival_min_$edge]
  }
  foreach value [concat $late $early] {
    if {$value eq "" || ![string is double -strict $value] || abs($value) > 1e6} {
      error "lane edge: no arrival at $pin"
    }
  }
  expr {([tcl::mathfunc::max {*}$late] + [tcl::mathfunc::min {*}$early]) / 2.0}
}

proc lane_edge_offset {sync edge} {
  global lane_edge_aim_shift
  set lclk_period [get_property [get_clocks lclk] period]
  set shift [expr {$edge eq "fall" ? [get_property [get_clocks wclk] period] / 2.0 : 0.0}]
  set frame [expr {[mid_arrival lane_edge_choice.frame_crossing.stage1_reg/D {rise fall}] - 0.75 * $lclk_period \
    - [mid_arrival lane_edge_choice.frame_crossing.stage1_reg/CLK rise]}]
  set flag [expr {[mid_arrival $sync.stage1_reg/D {rise fall}] - ([mid_arrival $sync.stage1_reg/CLK $edge] - $shift)}]
  expr {$frame - $flag + $lane_edge_aim_shift}
}

# Nets on a clock pin's path from its own net up to the first net driven by anything but a tree buffer.
proc tap_nets {iterm} {
  set nets {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    lappend nets $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [string match *_pad_* [$inst getName]]} break
    set net [[$inst findITerm A] getNet]
  }
  return $nets
}

# A buffer left driving nothing on the clock tree goes, with its net.
proc drop_empty_leaf {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    odb::dbInst_destroy [$driver getInst]
  }
  odb::dbNet_destroy $net
}

proc place_tap {iterm clock suffix sync edge report} {
  global block dbu clock_root_buffer
  set original [$iterm getNet]
  set name [[$iterm getInst] getName]
  set pin $name/[[$iterm getMTerm] getName]
  lassign [$iterm getAvgXY] found x y
  estimate_parasitics -placement
  set best_offset [lane_edge_offset $sync $edge]
  set best ""
  lassign [domain_span $clock $pin] earliest latest
  set floor [expr {$latest - ($::clock_skew_max - $::lane_edge_skew_margin)}]
  puts $report [format "%-40s %s registers other than this one %6.1f to %6.1f ps, taps from %6.1f ps" \
    $name $clock $earliest $latest $floor]
  puts $report [format "%-40s present tap %-44s d %6.1f ps, clock %6.1f ps" $name [$original getName] $best_offset \
    [clock_arrival $pin]]
  set count 0
  foreach net [lrange [tap_nets $iterm] 1 end] {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] clkbuf_tap_${suffix}_$count]
    set leaf [odb::dbNet_create $block clknet_tap_${suffix}_$count]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf
    $buffer setLocation [expr {$x - 2 * $dbu}] $y
    $buffer setPlacementStatus PLACED
    $iterm disconnect
    $iterm connect $leaf
    estimate_parasitics -placement
    set offset [lane_edge_offset $sync $edge]
    set arrival [clock_arrival $pin]
    # The tap's wire loads the net it hangs on, so the floor is taken again from the domain as it now is:
    # on run 038's placement the dclk net one level under the root had its driver 150 um from the frame
    # flop, and a tap there made the domain's latest registers 21.5 ps later (run 042).
    lassign [domain_span $clock $pin] tap_earliest tap_latest
    set tap_floor [expr {max($floor, $tap_latest - ($::clock_skew_max - $::lane_edge_skew_margin))}]
    set early [expr {$arrival < $tap_floor}]
    puts $report [format "%-40s tap on %-49s d %6.1f ps, clock %6.1f ps, latest other %6.1f ps%s" $name [$net getName] \
      $offset $arrival $tap_latest [expr {$early ? ", outside the skew target" : ""}]]
    $iterm disconnect
    $iterm connect $original
    if {!$early && abs($offset) < abs($best_offset) - 1.0} {
      if {$best ne ""} {
        odb::dbInst_destroy [lindex $best 0]
        odb::dbNet_destroy [lindex $best 1]
      }
      set best [list $buffer $leaf]
      set best_offset $offset
    } else {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $leaf
    }
    incr count
  }
  if {$best ne ""} {
    $iterm disconnect
    $iterm connect [lindex $best 1]
    drop_empty_leaf $original
    puts $report [format "%-40s clocked by %s, d %6.1f ps" $name [[lindex $best 0] getName] $best_offset]
  } else {
    puts $report [format "%-40s stays on %s, d %6.1f ps" $name [$original getName] $best_offset]
  }
  estimate_parasitics -placement
}

# The flag flop can only be made later: pad buffers between its leaf and its clock pin, one at a time,
# while d comes nearer zero and the flop stays inside the domain's skew target, less the same margin as a
# tap, from the earliest other register of its domain. Its own paths in lclk have over 600 ps of setup and its D input 84 ps
# of hold at SS on run 038's global routes.
proc delay_tap {iterm clock sync edge report} {
  global block dbu clock_pad_buffer
  set name [[$iterm getInst] getName]
  set pin $name/[[$iterm getMTerm] getName]
  lassign [$iterm getAvgXY] found x y
  lassign [domain_span $clock $pin] earliest latest
  set ceiling [expr {$earliest + ($::clock_skew_max - $::lane_edge_skew_margin)}]
  set best_offset [lane_edge_offset $sync $edge]
  puts $report [format "%-40s %s registers other than this one %6.1f to %6.1f ps, delays up to %6.1f ps; d %6.1f ps, clock %6.1f ps" \
    $name $clock $earliest $latest $ceiling $best_offset [clock_arrival $pin]]
  for {set count 0} {1} {incr count} {
    set parent [$iterm getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_pad_buffer] clkbuf_delay_${clock}_$count]
    set net [odb::dbNet_create $block clknet_delay_${clock}_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$x - (2 + $count) * $dbu}] $y
    $buffer setPlacementStatus PLACED
    $iterm disconnect
    $iterm connect $net
    estimate_parasitics -placement
    set offset [lane_edge_offset $sync $edge]
    set arrival [clock_arrival $pin]
    puts $report [format "%-40s %d delay buffers: d %6.1f ps, clock %6.1f ps" $name [expr {$count + 1}] $offset $arrival]
    if {$arrival > $ceiling || abs($offset) >= abs($best_offset) - 1.0} {
      $iterm disconnect
      $iterm connect $parent
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      break
    }
    set best_offset $offset
  }
  puts $report [format "%-40s takes %d delay buffers, d %6.1f ps" $name $count $best_offset]
  estimate_parasitics -placement
}

# The ECO stage's aim later brings every domain's mean insertion on the extracted routes to the middle
# of its window, with pads ahead of the trees and so below none of the taps. Both capturing first stages
# are wclk registers, so the aim moves d by the change of dclk against lclk: the difference of the two
# domains' means here. On run 038 lclk stood at 367.3 ps and dclk at 342.9 ps at this stage, the aim
# padded dclk and not lclk, and d went from +5.4 ps here to +37.1 ps on the final routes, the frame
# flop's clock 30.4 ps later (run 041). Every offset below is therefore the one expected after the aim.
set report [open $build_dir/reports/lane_edge_taps.txt w]
set lane_edge_aim_shift [expr {[mean_insertion [register_arrivals lclk]] - [mean_insertion [register_arrivals dclk]]}]
puts $report [format "%-40s %6.1f ps added to d: lclk's mean insertion less dclk's, which the ECO stage's aim evens out" \
  "aim" $lane_edge_aim_shift]
place_tap [[$block findInst lane_edge_choice.frame_reg] findITerm CLK] dclk frame lane_run_crossing rise $report
delay_tap [[$block findInst framer.lane_run_reg] findITerm CLK] lclk lane_run_crossing rise $report
place_tap [[$block findInst lane_run_falling_crossing.stage1_reg] findITerm CLK] wclk falling lane_run_falling_crossing fall $report
foreach {sync edge} {lane_run_crossing rise lane_run_falling_crossing fall} {
  puts $report [format "%-40s d %6.1f ps" $sync [lane_edge_offset $sync $edge]]
}
close $report

# SCAN CHAIN ORDER
# The chains were stitched along placement stripes before the tree existed, so most neighbours sat on
# different leaves, and the unshared part of their clock paths cost a hold buffer on most scan inputs.
# Each domain's scan flops are now ordered by the tree instead: depth first and the later branch first,
# and within a leaf to the nearest flop. Consecutive flops then share a leaf or the nearest branch, and a
# step to another branch mostly goes to an earlier clock. The order is cut into chains as before.
proc nearest_order {insts x y} {
  set placed {}
  foreach inst $insts {
    lappend placed [list $inst {*}[$inst getLocation]]
  }
  set order {}
  while {[llength $placed]} {
    set best 0
    set best_distance Inf
    set index 0
    foreach entry $placed {
      set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $placed $best] inst x y
    lappend order $inst
    set placed [lreplace $placed $best $best]
  }
  return $order
}

proc tree_order {net arrivals} {
  set flops {}
  set latest -Inf
  set branches {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match ICG* $master]} {
      set output [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
      if {$output eq "NULL"} continue
      set behind [lmap pin [registers_behind $output] {
        if {[dict exists $arrivals $pin]} {dict get $arrivals $pin} else continue
      }]
      if {[llength $behind]} {
        lappend branches [list [tcl::mathfunc::max {*}$behind] [tree_order $output $arrivals]]
      }
    } elseif {[string match SDF* $master]} {
      lappend flops $inst
      set pin [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]
      if {[dict exists $arrivals $pin]} {
        set latest [expr {max($latest, [dict get $arrivals $pin])}]
      }
    }
  }
  if {[llength $flops]} {
    lappend branches [list $latest [list $flops]]
  }
  set order {}
  foreach branch [lsort -real -decreasing -index 0 $branches] {
    lappend order {*}[lindex $branch 1]
  }
  return $order
}

# The leaves are then walked from the latest clock down. The next leaf is the nearest of those that lie
# within chain_hop_window of the latest leaf not yet walked, so a hop to another leaf never captures
# more than that window later than it launched, and the walk stays mostly local. On run 017 a hop
# tree order led to a leaf 44.6 ps later set the worst functional and shift hold at FF (+3.9 ps).
proc leaf_walk {leaves arrivals x y} {
  global chain_hop_window
  set entries {}
  foreach leaf $leaves {
    set latest -Inf
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $leaf {
      set pin [string map {\\ ""} [$inst getName]]/CLK
      if {[dict exists $arrivals $pin]} {
        set latest [expr {max($latest, [dict get $arrivals $pin])}]
      }
      lassign [$inst getLocation] fx fy
      set sum_x [expr {$sum_x + $fx}]
      set sum_y [expr {$sum_y + $fy}]
    }
    set count [llength $leaf]
    lappend entries [list $latest [expr {$sum_x / $count}] [expr {$sum_y / $count}] $leaf]
  }
  set entries [lsort -real -decreasing -index 0 $entries]
  set order {}
  while {[llength $entries]} {
    set floor [expr {[lindex $entries 0 0] - $chain_hop_window}]
    set best 0
    set best_distance Inf
    set index 0
    foreach entry $entries {
      if {[lindex $entry 0] < $floor} break
      set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $entries $best] latest x y leaf
    lappend order $leaf
    set entries [lreplace $entries $best $best]
  }
  return $order
}

# A scan output on a lane start path (flow/detail_place.tcl) drives only the path and a split buffer, and
# the next scan input hangs on the split buffer's branch. Run 044 joined that input to the flag flop's
# own output net: the split buffer was left without a load and removed, and the flag path took a 33 um
# scan wire after the taps below had been chosen without it, which put the lane start offset about
# 33 ps lower on this stage's own database (-52.6 ps against the taps' -19.1 ps).
proc scan_pin_net {flop pin} {
  set iterm [$flop findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_$pin"]
    $iterm connect $net
  }
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && [string match lane_start_split_* [[$load getInst] getName]]} {
      return [[[$load getInst] findITerm Y] getNet]
    }
  }
  return $net
}

estimate_parasitics -placement
set chain 0
set summary {}
set chain_ends {}
foreach {clock count} $scan_chains {
  set domain {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      dict set domain $inst 1
    }
  }
  set mux [$block findInst $clock\_select.select_gate]
  set flops {}
  lassign [[$block findBTerm "scan_in\[$chain\]"] getFirstPinLocation] found x y
  set arrivals [register_arrivals $clock]
  foreach leaf [leaf_walk [tree_order [[$mux findITerm Y] getNet] $arrivals] $arrivals $x $y] {
    foreach inst [nearest_order $leaf $x $y] {
      if {[dict exists $domain $inst]} {
        lappend flops $inst
        dict unset domain $inst
        lassign [$inst getLocation] x y
      }
    }
  }
  if {[dict size $domain]} {
    error "[dict size $domain] scan flops of $clock are not reached from its clock mux"
  }

  set length [expr {int(ceil([llength $flops] / double($count)))}]
  for {set part 0} {$part < $count} {incr part} {
    set members [lrange $flops [expr {$part * $length}] [expr {($part + 1) * $length - 1}]]
    if {![llength $members]} {
      error "$clock has too few scan flops for $count chains"
    }

    # The chain ends on its flop nearest the scan_out pin, so that the last hop is short, and never
    # on a synchronizer's first stage or on a flop of chain_end_excluded.
    set port [$block findBTerm "scan_out\[$chain\]"]
    lassign [$port getFirstPinLocation] found px py
    set index -1
    set best_distance Inf
    for {set k 0} {$k < [llength $members]} {incr k} {
      set flop [lindex $members $k]
      if {[string match $sync_first_stage_pattern [$flop getName]] || [$flop getName] in $chain_end_excluded} continue
      lassign [$flop getLocation] fx fy
      set distance [expr {abs($fx - $px) + abs($fy - $py)}]
      if {$distance < $best_distance} {
        set index $k
        set best_distance $distance
      }
    }
    if {$index < 0} {
      error "chain $chain holds only synchronizer first stages"
    }
    set end [lindex $members $index]
    set members [lreplace $members $index $index]
    lappend members $end
    dict set chain_ends $chain [expr {$best_distance / double($dbu)}]

    # RESTITCH
    set start_buffer [$block findInst "scan_in_buffer_$chain"]
    if {$start_buffer eq "NULL"} {
      error "scan_in\[$chain\] has no buffer"
    }
    set previous [[$start_buffer findITerm Y] getNet]
    foreach flop $members {
      set input [$flop findITerm SI]
      $input disconnect
      $input connect $previous
      set previous [scan_pin_net $flop QN]
    }
    set driver [[[$block findBTerm "scan_out\[$chain\]"] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      error "scan_out\[$chain\] has no buffer"
    }
    set buffer [$driver getInst]
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $previous
    lappend summary [list $chain $clock [llength $members]]
    incr chain
  }
}

# Buffers that placement put on the old scan connections are left without a load and removed.
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set found 1
  }
}

set report [open $build_dir/reports/scan_chains.txt w]
foreach entry $summary {
  puts $report [join $entry " "]
}
close $report
dict for {index distance} $chain_ends {
  puts [format "restitch: chain %d ends %.1f um from its scan_out pin" $index $distance]
}
puts "restitch: [llength $summary] chains, [join [lmap entry $summary {lindex $entry 2}] { }] flops, $removed buffers removed"

# LEGALIZATION
detailed_placement
check_placement -verbose
global_connect
check_supply_pins
write_db $build_dir/8_cts.odb
