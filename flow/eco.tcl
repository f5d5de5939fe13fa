source [file dirname [info script]]/layout_setup.tcl
source [file dirname [info script]]/route_retry.tcl

# ECO OF THE ROUTED DATABASE
# One stage closes the routed block: it adds cells and swaps flavours, and routes only the nets that
# the edits change. It runs as five sessions:
#   aim           each domain's tree on extracted routes, padded at its clock mux towards the target
#   judge func    setup, hold and slew in functional mode, after the aim's edits
#   judge shift   hold and slew in shift mode, after the functional edits
#   apply         every edit on the routed database, and a route of the changed nets on their old guides
#   clean         a new session that routes again the nets that the apply route left with violations
# Extraction drops the router's patches from the database in memory (run 012b: 22,155 M2 minimum-area
# faults in a database written after it), so the aim and judging sessions write only a list of edits:
#   pad CLOCK MASTER NAME       a buffer after the clock mux of CLOCK, or ahead of it (pad_net)
#   swap INST MASTER            another flavour of the same cell
#   delay PIN MASTER NAME       a delay cell in front of an endpoint pin or output port
#   split PIN MASTER X Y NAME   a buffer at X Y (um) in front of one load pin or output port
#   size INST MASTER            a driver of another drive strength
#   group MASTER X Y NAME PIN.. a buffer at X Y (um), fed from the loads' net, in front of those loads
set phase $::env(PHASE)
set edit_file $build_dir/eco_edits.txt
read_db $build_dir/[expr {$phase eq "clean" ? "13_eco.odb" : "12_route.odb"}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build_dir/reports
set added {}
set touched {}

proc endpoint {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports $name]
  }
  return $pin
}

# The edits, made on the database. The judging sessions make them too, so that the timer sees them.
proc core_point {x y} {
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {min(max($x, [$core xMin] + 4 * $dbu), [$core xMax] - 4 * $dbu)}] \
    [expr {min(max($y, [$core yMin] + 2 * $dbu), [$core yMax] - 2 * $dbu)}]
}

proc place_new {inst x y} {
  lassign [core_point $x $y] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  lappend ::added $inst
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco: no master $name"
  }
  return $master
}

# Pads go between the clock mux and a pad of the clock stage. Where the mux drives the tree's own
# buffers, they go between the clock port and the mux instead, so that no cell of the routed tree
# changes: run 044 padded lclk after its mux, which moved the tree's two root buffers onto the pad.
proc pad_net {clock} {
  set block [ord::get_db_block]
  set tree [[[$block findInst ${clock}_select.select_gate] findITerm Y] getNet]
  foreach iterm [$tree getITerms] {
    if {[$iterm isInputSignal] && ![string match *_pad_* [[$iterm getInst] getName]]} {
      return [[$block findBTerm $clock] getNet]
    }
  }
  return $tree
}

proc apply_edit {edit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set kind [lindex $edit 0]
  switch $kind {
    delay {
      lassign $edit kind pin master name
      set inst [odb::dbInst_create $block [find_master $master] $name]
      set bterm [$block findBTerm $pin]
      # An output port driven by a buffer alone takes the cell before that buffer, so that the buffer
      # stays the port's driver: on run 023 a delay cell between buffer and pin read up to 6.4 ps early
      # in the block's timing models.
      set port_buffer ""
      if {$bterm ne "NULL"} {
        set port_iterms [[$bterm getNet] getITerms]
        if {[llength $port_iterms] == 1 && [[lindex $port_iterms 0] isOutputSignal] &&
            [string match BUF* [[[[lindex $port_iterms 0] getInst] getMaster] getName]]} {
          set port_buffer [[lindex $port_iterms 0] getInst]
        }
      }
      if {$port_buffer ne ""} {
        set iterm [$port_buffer findITerm A]
        set input [$iterm getNet]
        set output [odb::dbNet_create $block ${name}_net]
        $iterm disconnect
        $iterm connect $output
        lassign [$iterm getAvgXY] found x y
      } elseif {$bterm eq "NULL"} {
        set iterm [db_iterm $pin]
        set input [$iterm getNet]
        set output [odb::dbNet_create $block ${name}_net]
        $iterm disconnect
        $iterm connect $output
        lassign [$iterm getAvgXY] found x y
      } else {
        # An output port keeps its net; the driver and any other loads move to a new one.
        set output [$bterm getNet]
        set input [odb::dbNet_create $block ${name}_net]
        foreach other [$output getITerms] {
          $other disconnect
          $other connect $input
        }
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      [$inst findITerm A] connect $input
      [$inst findITerm Y] connect $output
      place_new $inst [expr {$x - 2 * $dbu}] $y
      lappend ::touched [$input getName] [$output getName]
      return $inst
    }
    split {
      lassign $edit kind pin master x y name
      set inst [odb::dbInst_create $block [find_master $master] $name]
      set bterm [$block findBTerm $pin]
      if {$bterm ne "NULL"} {
        # An output port keeps its net, whose name is the port's: the driver moves to a new net. Run
        # 013 moved the port instead, and the netlist then had a wire of the port's name on the driver.
        set output [$bterm getNet]
        set net [odb::dbNet_create $block ${name}_net]
        foreach other [$output getITerms] {
          $other disconnect
          $other connect $net
        }
      } else {
        set output [odb::dbNet_create $block ${name}_net]
        set iterm [db_iterm $pin]
        set net [$iterm getNet]
        $iterm disconnect
        $iterm connect $output
      }
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $output
      place_new $inst [expr {$x * $dbu}] [expr {$y * $dbu}]
      lappend ::touched [$net getName] [$output getName]
      return $inst
    }
    group {
      set pins [lassign $edit kind master x y name]
      set inst [odb::dbInst_create $block [find_master $master] $name]
      set output [odb::dbNet_create $block ${name}_net]
      set net ""
      foreach pin $pins {
        set iterm [db_iterm $pin]
        if {$net eq ""} {
          set net [$iterm getNet]
        } elseif {[$iterm getNet] ne $net} {
          error "eco: $pin is not on [$net getName]"
        }
        $iterm disconnect
        $iterm connect $output
      }
      # A buffer is fed from the net; an inverter from the net that feeds the net's own inverter, so
      # that the loads keep their polarity.
      set source $net
      if {[string match *INV* $master]} {
        set source ""
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set source [[[$other getInst] findITerm A] getNet]
          }
        }
        if {$source eq "" || $source eq "NULL"} {
          error "eco: no inverter input behind [$net getName] for $name"
        }
      }
      [$inst findITerm A] connect $source
      [$inst findITerm Y] connect $output
      place_new $inst [expr {$x * $dbu}] [expr {$y * $dbu}]
      lappend ::touched [$net getName] [$source getName] [$output getName]
      return $inst
    }
    size {
      lassign $edit kind name master
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: no instance $name"
      }
      $inst swapMaster [find_master $master]
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          lappend ::touched [[$iterm getNet] getName]
        }
      }
      lappend ::added $inst
      return $inst
    }
    swap {
      # Another flavour of the same cell: one footprint and one set of pin shapes, so no wire moves.
      lassign $edit kind name master
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: no instance $name"
      }
      $inst swapMaster [find_master $master]
      return $inst
    }
    pad {
      # A buffer between a clock mux and everything that it drives, on a clock net of its own that
      # keeps the trunks' spacing rule.
      lassign $edit kind clock master name
      set input [pad_net $clock]
      set inst [odb::dbInst_create $block [find_master $master] $name]
      set output [odb::dbNet_create $block ${name}_net]
      $output setSigType CLOCK
      set rule [$block findNonDefaultRule clock_spacing]
      if {$rule ne "NULL"} {
        $output setNonDefaultRule $rule
      }
      # The pad stands beside the first load, so that the mux or the port still drives the run to the
      # tree and keeps that wire's route, and the pad's own net is short.
      set loads [lmap iterm [$input getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      lassign [[lindex $loads 0] getAvgXY] found x y
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
      }
      [$inst findITerm A] connect $input
      [$inst findITerm Y] connect $output
      place_new $inst [expr {$x - 2 * $dbu}] $y
      lappend ::touched [$input getName] [$output getName]
      return $inst
    }
    default {
      error "eco: unknown edit $edit"
    }
  }
}

# Takes a delay cell out again and joins its two nets as they were.
proc remove_delay {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set bterms [$output getBTerms]
  if {[llength $bterms]} {
    # An output port's net stays; the driver side moves back onto it.
    foreach iterm [$input getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $output
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $input
  } else {
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  set index [lsearch -exact $::added $inst]
  if {$index >= 0} {
    set ::added [lreplace $::added $index $index]
  }
}

proc read_edits {} {
  set edits {}
  if {[file exists $::edit_file]} {
    set in [open $::edit_file]
    foreach line [split [read $in] "\n"] {
      if {$line ne ""} {
        lappend edits $line
      }
    }
    close $in
  }
  return $edits
}

proc write_edits {edits} {
  set out [open $::edit_file w]
  foreach edit $edits {
    puts $out $edit
  }
  close $out
}

# CLEAN
# The apply route can leave a few violations that its own later passes do not clear (run 014: 26 shorts
# and cut spacing faults on V4 and V5, the same after two more passes in the same session). A new
# session takes the wires off every signal net that the router's report names, keeps their guides, and
# routes once; on runs 014s and 015 that cleared all of them.
if {$phase eq "clean"} {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  set report $reports/eco_drc.rpt
  if {![file exists $report]} {
    error "eco clean: no router report $report from the apply session"
  }
  set cleared 0
  foreach name [report_nets $report] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco clean: the router's report names net $name, which the database lacks"
    }
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  puts "eco clean: $cleared nets named in the apply route's report lose their wires"
  if {$cleared > 0} {
    route_with_retry $reports/eco_clean_drc.rpt "eco clean"
  } else {
    file copy -force $report $reports/eco_clean_drc.rpt
  }
  check_antennas -report_file $reports/antenna_eco.rpt
  write_db $build_dir/final.odb
  write_def $build_dir/final.def
  write_verilog $build_dir/final.v
  exit
}

# APPLY
if {$phase eq "apply"} {
  set edits [read_edits]
  global_route_settings
  # Every existing route keeps its wires and its guides. The global router follows the edits from here
  # and routes only the nets that they change, and the detailed router then works on those nets alone.
  global_route -start_incremental
  foreach edit $edits {
    apply_edit $edit
  }
  # The new and resized cells are legalized with every other cell locked, with the fill taken out to
  # make room and put back after.
  remove_fillers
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
  # Every net of a new or moved cell loses its old wire and is routed again.
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        lappend touched [$net getName]
      }
    }
  }
  set touched [lsort -unique $touched]
  foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
  filler_placement $filler_cells
  global_connect
  check_placement -verbose
  check_supply_pins
  puts "eco apply: [llength $edits] edits, [llength $added] cells placed, [llength $touched] nets routed again"
  route_with_retry $reports/eco_drc.rpt "eco apply"
  check_antennas -report_file $reports/antenna_eco_apply.rpt
  write_db $build_dir/13_eco.odb
  exit
}

# AIM
# Each domain's mean insertion at SS is read on the extracted routes, with one corner loaded as the
# clock check reads it, and taken to the target: pad buffers at the clock mux in whole steps, then
# the flavour of the cells between the mux and the tree's root for the rest. The delay of each pad is
# measured as it goes in. A domain above the target can only be sped up by flavour.
if {$phase eq "aim"} {
  set ::clock_tree_built 1
  read_constraints $::env(SDC_FILE)
  extract_routed $build_dir/eco_aim.spef

  proc mean_insertion {clock} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      if {[string match ICG* $cell] || [string match fakeram* $cell]} continue
      set sum [expr {$sum + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
      incr count
    }
    expr {$sum / $count}
  }

  # The mux, the pads and the root buffer: every cell from the mux down to the first net that fans out.
  proc trunk_cells {clock} {
    set mux [[ord::get_db_block] findInst ${clock}_select.select_gate]
    set cells [list $mux]
    set net [[$mux findITerm Y] getNet]
    while {1} {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} break
      set inst [[lindex $loads 0] getInst]
      lappend cells $inst
      set net [[$inst findITerm Y] getNet]
    }
    return $cells
  }

  proc pin_arrival {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
  }
  proc first_load {clock} {
    foreach iterm [[pad_net $clock] getITerms] {
      if {[$iterm isInputSignal]} {
        return $iterm
      }
    }
    error "eco aim: the clock net of $clock that takes the pads drives nothing"
  }

  # A pad goes in beside the first load of the net that it splits, so the mux or the port keeps its
  # run, but that net's extracted wire no longer ends on a pin of the net and reads as nothing. The
  # arrival at the first load's input before the pads, less the arrival at the first pad's input
  # after them, is added back.
  set edits {}
  set serial 0
  foreach clock {lclk dclk aclk wclk} {
    set before [mean_insertion $clock]
    set reach [pin_arrival [first_load $clock]]
    set correction 0.0
    set mean $before
    set pads 0
    set step $clock_pad_step
    while {$mean + $step / 2 < $clock_insertion_target} {
      if {$pads >= $clock_pads_max} {
        error "eco aim: $clock still at [format %.1f $mean] ps after $pads pads"
      }
      set edit [list pad $clock $clock_pad_buffer ${clock}_eco_pad_$serial]
      apply_edit $edit
      lappend edits $edit
      incr serial
      incr pads
      set correction [expr {$reach - [pin_arrival [first_load $clock]]}]
      set previous $mean
      set mean [expr {[mean_insertion $clock] + $correction}]
      set step [expr {$mean - $previous}]
    }
    # A pad's own net has no route when it is judged, and its wire can only add delay (3.2 to 4.3 ps
    # on the padded trees of run 020), so a padded domain is trimmed to 2.5 ps below the target.
    set aim [expr {$pads ? $clock_insertion_target - 2.5 : $clock_insertion_target}]
    set swaps 0
    foreach inst [trunk_cells $clock] {
      set old [$inst getMaster]
      if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} [$old getName] -> stem flavour]} continue
      set best $old
      set best_error [expr {abs($mean - $aim)}]
      foreach other {R SL} {
        set master [[ord::get_db] findMaster $stem$other]
        if {$master eq "NULL"} continue
        $inst swapMaster $master
        set error [expr {abs([mean_insertion $clock] + $correction - $aim)}]
        if {$error < $best_error - 0.1} {
          set best $master
          set best_error $error
        }
        $inst swapMaster $old
      }
      if {$best ne $old} {
        $inst swapMaster $best
        lappend edits [list swap [$inst getName] [$best getName]]
        incr swaps
      }
      set mean [expr {[mean_insertion $clock] + $correction}]
    }
    puts [format "eco aim: %-5s %6.1f ps before, %d pads and %d flavour swaps, %6.1f ps after (%.1f ps of the split net's wire added back)" \
      $clock $before $pads $swaps $mean $correction]
  }
  write_edits $edits
  exit
}

# JUDGING, one mode a session: the functional session first, then the shift session. Each makes the
# edits of the sessions before it, reads its constraints after them, so that the port budgets see the
# padded trees, and judges on extracted routes.
set mode $::env(MODE)
set edits {}
foreach edit [read_edits] {
  apply_edit $edit
  lappend edits $edit
}
read_scenes $mode
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
extract_routed $build_dir/eco_$mode.spef

# The targets leave room for the new routes of the touched nets. Hold is judged at every corner, setup
# at SS; the slew target is the Liberty's limit less a tenth.
set setup_target 6.0
# Run 023's sign-off read shift-mode hold at -2.6 ps on a port path into a padded aclk domain that this
# stage had left at 3 ps or more: the pads' nets and the stage's own nets carry no wire when judged.
set hold_target 6.0
set setup_floor 10.0
set slew_share 0.9

proc worst {kind pin} {
  set slack [get_property [endpoint $pin] [dict get {max slack_max min slack_min} $kind]]
  expr {$slack eq "" || $slack eq "INF" ? 1e6 : $slack}
}

proc failing {kind margin} {
  set found {}
  foreach path [find_timing_paths -path_delay $kind -group_path_count 5000 -endpoint_path_count 1 \
      -sort_by_slack -slack_max $margin] {
    set pin [get_full_name [get_property $path endpoint]]
    if {![dict exists $found $pin]} {
      dict set found $pin [get_property $path slack]
    }
  }
  return $found
}

puts [format "eco %s: before, %d setup endpoints under %.1f ps, %d hold endpoints under 0 ps, %d under %.1f ps" \
  $mode [dict size [failing max $setup_target]] $setup_target [dict size [failing min 0]] \
  [dict size [failing min $hold_target]] $hold_target]
report_worst_slack -max
report_worst_slack -min

# SETUP
# The logic cells of a failing path take the SLVT flavour of the same cell, which needs no new route. A
# swap stays only where every endpoint behind the cell keeps the hold target. Registers and clock cells
# keep theirs: with registers swapped as well, a trial on run 012's final database stopped with a
# corrupted Tcl variable name.
proc path_cells {pin} {
  set cells {}
  foreach path [find_timing_paths -path_delay max -to [endpoint $pin] -group_path_count 1] {
    foreach point [get_property $path points] {
      set sta_pin [get_property $point pin]
      if {[catch {sta::sta_to_db_pin $sta_pin} iterm] || $iterm eq "NULL" || ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential] || ![regexp {_ASAP7_75t_(L|R)$} [[$inst getMaster] getName]]} continue
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
      lappend cells [list $inst [[$iterm getMTerm] getName]]
    }
  }
  return $cells
}

set swapped 0
if {$mode eq "func"} {
  dict for {pin slack} [failing max $setup_target] {
    for {set round 0} {$round < 3 && [worst max $pin] < $setup_target} {incr round} {
      set changed 0
      foreach cell [path_cells $pin] {
        lassign $cell inst output
        set old [$inst getMaster]
        regsub {_ASAP7_75t_(L|R)$} [$old getName] _ASAP7_75t_SL name
        set new [[ord::get_db] findMaster $name]
        if {$new eq "NULL"} continue
        $inst swapMaster $new
        set kept 1
        foreach end [get_fanout -from [get_pins [$inst getName]/$output] -endpoints_only] {
          if {[worst min [get_full_name $end]] < $hold_target} {
            set kept 0
            break
          }
        }
        if {!$kept} {
          $inst swapMaster $old
          continue
        }
        lappend edits [list swap [$inst getName] $name]
        incr swapped
        incr changed
      }
      if {$changed == 0} break
    }
  }
}
puts "eco $mode: $swapped cells swapped to SLVT for setup"

# DELAY CELLS ON SETUP PATHS
# The earlier stages' hold repair judged hold on global routes and before this stage aimed the trees,
# and run 038 missed setup at SS by 0.16 ps on samples.entry[762]_reg through an HB4xp67 that the
# global route stage had put before it, where every endpoint behind the cell read at least 35 ps of
# hold at FF without it. A delay cell on a path under the window takes the smallest delay cell
# with which every endpoint behind it keeps the hold target and hold_resize_margin more, for the new
# route; shift-mode hold is judged again in the shift session. The window is twice the setup floor,
# since the aimed trees' pads carry no wire while they are judged.
set hold_resize_margin 10.0
set delay_trim_window 20.0
set resized_delays 0
if {$mode eq "func"} {
  dict for {pin slack} [failing max $delay_trim_window] {
    foreach cell [path_cells $pin] {
      lassign $cell inst output
      set old [$inst getMaster]
      if {![regexp {^HB([2-4])xp67(_ASAP7_75t_\w+)$} [$old getName] -> size flavour]} continue
      set ends [get_fanout -from [get_pins [$inst getName]/$output] -endpoints_only]
      set before [worst max $pin]
      for {set smaller 1} {$smaller < $size} {incr smaller} {
        set name HB${smaller}xp67$flavour
        $inst swapMaster [find_master $name]
        set kept 1
        foreach end $ends {
          if {[worst min [get_full_name $end]] < $hold_target + $hold_resize_margin} {
            set kept 0
            break
          }
        }
        if {$kept && [worst max $pin] > $before} {
          lappend edits [list size [$inst getName] $name]
          puts [format "eco %s: %s %s to %s, setup at %s %.1f to %.1f ps" $mode [$inst getName] [$old getName] \
            $name $pin $before [worst max $pin]]
          incr resized_delays
          break
        }
        $inst swapMaster $old
      }
    }
  }
}
puts "eco $mode: $resized_delays delay cells on setup paths made smaller"

# HOLD
# Each endpoint under the target gets a delay cell on its own pin, the smallest that meets the target
# and leaves setup above its floor. An endpoint that no size serves keeps the smallest cell only where
# it gains hold without breaking setup, and is reported.
set delay_masters {}
foreach pattern $hold_delay_cells {
  lappend delay_masters [get_name [lindex [get_lib_cells $pattern] 0]]
}
set hold_misses [failing min $hold_target]
puts [format "eco %s: %d hold endpoints under %.1f ps" $mode [dict size $hold_misses] $hold_target]
report_worst_slack -min
# Delay cells for hold are named eco_MODE_hold_N, which the layout check counts as hold-fix cells;
# buffers for slew are eco_MODE_slew_N.
set serial 0
proc new_name {kind} {
  return eco_${::mode}_${kind}_[incr ::serial]
}
# In the shift session functional setup is not loaded. An endpoint that the functional session found
# within 150 ps of a setup failure, more than the slowest delay cell's delay at SS, takes a delay cell
# only where its functional setup stays above the floor, less the late arrival that the cell adds at
# the pin. The cell stands right before the pin, so it adds the same delay to every path there, in
# either mode. Run 023 took that delay as twice the hold gained at the corner that asked for it, which
# read 24 ps for a cell that cost 40 ps at SS, and functional setup ended at -5.6 ps.
set guard {}
if {$mode eq "shift"} {
  set guard [read_setup_guard $build_dir/eco_setup_guard.txt]
}
proc late_arrival {pin} {
  set late {}
  set sta_pin [get_pins -quiet $pin]
  if {$sta_pin ne ""} {
    foreach edge {rise fall} {
      set value [get_property $sta_pin arrival_max_$edge]
      if {$value ne "" && [string is double -strict $value] && abs($value) < 1e6} {
        lappend late $value
      }
    }
  } else {
    # a port: the arrival at the end of its worst late path
    foreach path [find_timing_paths -path_delay max -to [get_ports $pin] -group_path_count 1] {
      lappend late [get_property [lindex [get_property $path points] end] arrival]
    }
  }
  if {![llength $late]} {
    error "eco: no late arrival at $pin"
  }
  return [tcl::mathfunc::max {*}$late]
}
proc setup_after {pin hold_before} {
  if {[dict exists $::guard $pin]} {
    return [expr {[dict get $::guard $pin] - ([late_arrival $pin] - $::arrival_before)}]
  }
  return [worst max $pin]
}
set skipped 0
dict for {pin slack} $hold_misses {
  set hold_before [worst min $pin]
  set arrival_before [late_arrival $pin]
  set setup_before [setup_after $pin $hold_before]
  set name [new_name hold]
  set inst [apply_edit [list delay $pin [lindex $delay_masters 0] $name]]
  set chosen ""
  foreach master $delay_masters {
    $inst swapMaster [find_master $master]
    if {[worst min $pin] >= $hold_target && [setup_after $pin $hold_before] >= min($setup_floor, $setup_before)} {
      set chosen $master
      break
    }
  }
  if {$chosen eq ""} {
    set chosen [lindex $delay_masters 0]
    $inst swapMaster [find_master $chosen]
    if {[dict exists $guard $pin] && [setup_after $pin $hold_before] < $setup_floor} {
      puts [format "eco %s: hold at %s left at %.1f ps, functional setup %.1f ps" $mode $pin $hold_before \
        [dict get $guard $pin]]
      remove_delay $inst
      incr skipped
      continue
    }
    puts [format "eco %s: hold at %s stays at %.1f ps with %s (setup %.1f ps)" $mode $pin \
      [worst min $pin] $chosen [setup_after $pin $hold_before]]
  }
  lappend edits [list delay $pin $chosen $name]
}
puts "eco $mode: $skipped hold endpoints left for functional setup"
if {$mode eq "func"} {
  set setup_guard 150.0
  write_setup_guard $build_dir/eco_setup_guard.txt
}

# SLEW
# A pin over the target on a net from one driver to one load, or an output port over it on a net with
# no other load, gets buffers along the course from the driver; a driver with several loads takes the
# next drive strength of its kind. Clock nets and tie cells stay as built. Sign-off judges the
# Liberty's limit at cell pins only; the ports are judged here against the same target, since the
# block's outputs drive the top's wires.
proc next_size {master} {
  if {![regexp {^(.*x)([0-9]+)(p[0-9]+)?(f?)(_ASAP7_75t_[A-Z]+)$} [$master getName] -> kind size fraction fast flavour]} {
    return ""
  }
  set here [expr {$size + ($fraction eq "" ? 0 : "0.[string range $fraction 1 end]")}]
  set best ""
  set best_size Inf
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      if {[regexp {^(.*x)([0-9]+)(p[0-9]+)?(f?)(_ASAP7_75t_[A-Z]+)$} [$other getName] -> k n f q v]
          && $k eq $kind && $v eq $flavour} {
        set there [expr {$n + ($f eq "" ? 0 : "0.[string range $f 1 end]")}]
        if {$there > $here && $there < $best_size && [lsearch -exact $::dont_use_names [$other getName]] < 0} {
          set best $other
          set best_size $there
        }
      }
    }
  }
  return $best
}
set dont_use_names {}
foreach pattern $dont_use_cells {
  foreach cell [get_lib_cells -quiet $pattern] {
    lappend dont_use_names [get_name $cell]
  }
}

proc slew_violators {} {
  set file [file join $::reports eco_slew_$::mode.txt]
  report_check_types -max_slew -violators > $file
  set pins {}
  set in [open $file]
  foreach line [split [read $in] "\n"] {
    if {[regexp {^(\S+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+[-0-9.e]+ \(VIOLATED\)} $line -> pin limit slew]} {
      lappend pins $pin
    }
  }
  close $in
  lsort -unique $pins
}

# The limit is the Liberty's default_max_transition, read from the slow corner's register library,
# which the flow keeps as a plain copy; the target is set as a tighter limit for the judging only.
set library_limit ""
foreach lib [corner_libs SS] {
  if {[string match *.gz $lib]} continue
  set in [open $lib]
  regexp {default_max_transition\s*:\s*([0-9.]+)} [read $in] -> library_limit
  close $in
  if {$library_limit ne ""} break
}
if {$library_limit eq ""} {
  error "eco: no default_max_transition found in [corner_libs SS]"
}
set slew_limit [expr {$slew_share * $library_limit}]
puts [format "eco %s: slew judged against %.1f ps" $mode $slew_limit]
set_max_transition $slew_limit [current_design]
set slew_buffer BUFx4_ASAP7_75t_L
set buffer_reach 120.0
set splits 0
set sizes 0
set groups 0
set group_min_loads 8
# A net that an edit has changed keeps the parasitics of its old route until it is routed again, so
# it is not judged again in this session.
set seen [lsort -unique $touched]
set done_pins {}

# Buffers evenly along the straight course from a driver to its one load (a pin or an output port),
# one for each buffer_reach of Manhattan length and at least one; the buffer nearest the load first.
proc split_chain {driver load_name x1 y1} {
  global dbu buffer_reach slew_buffer edits splits done_pins
  lappend done_pins $load_name
  lassign [$driver getAvgXY] found x0 y0
  set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  set count [expr {max(1, int($length / $buffer_reach))}]
  set pin $load_name
  for {set k $count} {$k >= 1} {incr k -1} {
    set share [expr {double($k) / ($count + 1)}]
    set x [expr {($x0 + $share * ($x1 - $x0)) / double($dbu)}]
    set y [expr {($y0 + $share * ($y1 - $y0)) / double($dbu)}]
    set name [new_name slew]
    set edit [list split $pin $slew_buffer [format %.3f $x] [format %.3f $y] $name]
    apply_edit $edit
    lappend edits $edit
    set pin $name/A
    incr splits
  }
  return $count
}

foreach pin [slew_violators] {
  if {$pin in $done_pins} continue
  set sta_pin [get_pins -quiet $pin]
  if {$sta_pin eq ""} {
    # A port: an output port whose net has one driver and no other load gets buffers from the driver
    # to the port's pin; an input port's slew is its driver's, set in the SDC.
    set bterm [$block findBTerm $pin]
    if {$bterm eq "NULL" || [$bterm getIoType] ne "OUTPUT"} {
      puts "eco $mode: slew at port $pin left to its driver outside"
      continue
    }
    set net [$bterm getNet]
    set drivers {}
    set loads 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        lappend drivers $other
      } else {
        incr loads
      }
    }
    if {[llength $drivers] != 1 || $loads > 0 || [llength [$net getBTerms]] != 1 || [$net getName] in $seen} {
      puts "eco $mode: slew at port $pin not mended ([llength $drivers] drivers, $loads loads)"
      continue
    }
    lappend seen [$net getName]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    lassign [core_point [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] x1 y1
    set count [split_chain [lindex $drivers 0] $pin $x1 $y1]
    puts "eco $mode: port $pin gets $count buffers"
    continue
  }
  set iterm [sta::sta_to_db_pin $sta_pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getName] in $seen} continue
  set driver ""
  set loads {}
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver $other
    } elseif {[$other isInputSignal]} {
      lappend loads $other
    }
  }
  if {$driver eq "" || [string match TIE* [[[$driver getInst] getMaster] getName]]} continue
  if {[llength $loads] == 1 && [llength [$net getBTerms]] == 0} {
    lappend seen [$net getName]
    set load [lindex $loads 0]
    lassign [$load getAvgXY] found x1 y1
    split_chain $driver [[$load getInst] getName]/[[$load getMTerm] getName] $x1 $y1
  } elseif {[llength [$net getBTerms]] == 0} {
    lappend seen [$net getName]
    set inst [$driver getInst]
    set larger [next_size [$inst getMaster]]
    set cell [[$inst getMaster] getName]
    if {[llength $loads] >= $group_min_loads && [regexp {^(BUF|INV|CKINV)} $cell]} {
      # A net of many loads behind a buffer or an inverter: the farther half of its loads, by distance
      # from the driver, takes a second cell of the driver's kind at their centre, fed from the net (a
      # buffer) or from the driver's input (an inverter). A larger driver does not mend the resistance of
      # the routed tree: on run 026 and run 027 a BUFx24 of the design repair drove 91 scan-enable pins
      # of lane 0's FIFO inside 13 by 7 um, and its far pins read up to 354 ps of slew at sign-off
      # against 320; on run 030 the stage resized the CKINVDCx16 before 92 read-select pins of lane 2's
      # FIFO to CKINVDCx20, and its far pins read 342 ps after the route against 326 before.
      lassign [$driver getAvgXY] found x0 y0
      set ranked [lsort -real -decreasing -index 0 [lmap load $loads {
        lassign [$load getAvgXY] found x y
        list [expr {abs($x - $x0) + abs($y - $y0)}] $load
      }]]
      set far [lmap entry [lrange $ranked 0 [expr {[llength $loads] / 2 - 1}]] {lindex $entry 1}]
      set sum_x 0.0
      set sum_y 0.0
      foreach load $far {
        lassign [$load getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set name [new_name slew]
      set edit [list group [[$inst getMaster] getName] [format %.3f [expr {$sum_x / [llength $far] / $dbu}]] \
        [format %.3f [expr {$sum_y / [llength $far] / $dbu}]] $name \
        {*}[lmap load $far {string cat [[$load getInst] getName] / [[$load getMTerm] getName]}]]
      apply_edit $edit
      lappend edits $edit
      # The new net has no route yet and is judged after the route, like every net an edit changes, and
      # so is an inverter's input net, which has one more load.
      set seen [lsort -unique [concat $seen $::touched]]
      incr groups
      puts "eco $mode: [$inst getName] ([[$inst getMaster] getName]) keeps [expr {[llength $loads] - [llength $far]}] of its [llength $loads] loads, $name takes the rest"
      continue
    }
    if {$larger eq ""} {
      puts "eco $mode: no larger cell for [$inst getName] ([[$inst getMaster] getName]) at $pin"
      continue
    }
    set edit [list size [$inst getName] [$larger getName]]
    apply_edit $edit
    lappend edits $edit
    incr sizes
  }
  # A driver whose net reaches an output port is mended at the port.
}
puts "eco $mode: $splits nets split, $groups nets shared with a second driver and $sizes drivers resized for slew"

set still_setup [failing max 0]
set still_hold [failing min 0]
puts [format "eco %s: after the edits, %d setup and %d hold endpoints failing" $mode [dict size $still_setup] [dict size $still_hold]]
dict for {pin slack} $still_setup {
  puts [format "eco %s: setup still failing at %s: %.1f ps" $mode $pin $slack]
}
report_worst_slack -max
report_worst_slack -min
write_edits $edits
puts "eco $mode: [llength $edits] edits written to $edit_file"
