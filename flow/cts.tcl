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

# Each SRAM clock pin loads a leaf as much as 25 flops, so it gets a buffer of its own, a copy of the
# nearest leaf buffer and fed from the same parent net, which clocks it with that leaf's flops.
set dbu [$block getDbUnitsPerMicron]
foreach entry $srams {
  lassign $entry sram root
  set pin [$sram findITerm $macro_clock_pin]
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
  set leaf_buffer [[$best getFirstOutput] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  set name [$sram getName]
  regsub -all {[^A-Za-z0-9]+} [string map {.memory.macro ""} $name] _ suffix
  set suffix [string trim $suffix _]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_sram_$suffix]
  set net [odb::dbNet_create $block clknet_sram_$suffix]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr {$x - 2 * $dbu}] $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clocked by %s from %s" $name [$buffer getName] [$parent getName]]
}

# CLOCK NETS
repair_clock_nets
detailed_placement

# DELAY BUFFER TRIM
# The tree builder balances the gated branches and the free registers against its own estimate of the
# latest branch with chains of delay buffers, and overshoots by 40 ps and more at six lanes. Each round
# takes out the delay buffer with the most register delay behind it, as long as those registers' earliest
# arrival less the buffer's delay stays above the clock's earliest register. The spread then shrinks from
# the top and never widens at the bottom.
proc register_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $cell] || [string match fakeram* $cell]} continue
    dict set arrivals [get_full_name $pin] [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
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
    set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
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
  while {$mean + $step / 2 < $clock_insertion_target} {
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

# LEGALIZATION
detailed_placement
check_placement -verbose
global_connect
check_supply_pins
write_db $build_dir/8_cts.odb
