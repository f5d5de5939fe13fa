source [file dirname [info script]]/layout_setup.tcl

# FLAVOUR TOUCH-UP OF THE FINAL DATABASE
# The ECO stage judges its edits on the routes before its full route, and the new routes move slack: on
# run 012 they left 20 functional setup endpoints at SS (-19.1 ps) and 2 hold endpoints at FF (-0.75 ps)
# on a database that the ECO stage had left at +5 ps and +15 ps. The patch stage mends hold and slew
# with new cells; this session fixes what is left on the routed database without new routes: the kit's L, R and SL flavours of a cell share one footprint and
# one set of pin shapes, so a swap changes only the implant masks. A setup path's logic cells take SL; a
# hold path's logic cells take R, the slowest. Registers and clock cells keep theirs: with registers
# swapped as well, a trial on run 012's final database stopped with a corrupted Tcl variable name. A swap
# stays only where the other side of the check keeps its target at every endpoint behind the cell.
#
# Extraction drops the router's patches from the database in memory (run 012b: 22,155 M2 minimum-area
# faults in the database written after it), so the judging session writes only the list of swaps, and
# a second session applies the list to the routed database as the cleaning stage wrote it.
set mode func
read_db $build_dir/13_clean.odb
set swap_file $build_dir/touchup_swaps.txt
if {$::env(PHASE) eq "apply"} {
  set in [open $swap_file]
  set count 0
  foreach line [split [read $in] "\n"] {
    if {$line eq ""} continue
    lassign $line name master
    set inst [[ord::get_db_block] findInst $name]
    set new [[ord::get_db] findMaster $master]
    if {$inst eq "NULL" || $new eq "NULL"} {
      error "touch-up: cannot swap $name to $master"
    }
    $inst swapMaster $new
    incr count
  }
  close $in
  puts "touch-up: $count swaps applied"
  write_db $build_dir/final.odb
  write_def $build_dir/final.def
  write_verilog $build_dir/final.v
  exit
}
set swaps {}
read_scenes $mode
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]
set setup_target 2.0
set hold_target 2.0

extract_routed $build_dir/touchup_$mode.spef

proc endpoint {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports $name]
  }
  return $pin
}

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

# The logic cells of the worst path of one kind to an endpoint, with the output pin on the path.
proc path_cells {kind pin} {
  set cells {}
  foreach path [find_timing_paths -path_delay $kind -to [endpoint $pin] -group_path_count 1] {
    foreach point [get_property $path points] {
      set sta_pin [get_property $point pin]
      if {[catch {sta::sta_to_db_pin $sta_pin} iterm] || $iterm eq "NULL" || ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential] || ![regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName]]} continue
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
      lappend cells [list $inst [[$iterm getMTerm] getName]]
    }
  }
  return $cells
}

# Swaps the cells of the failing paths of one kind to one flavour, each swap kept only where the
# endpoints behind the cell keep the other kind's target.
proc touch_up {kind target flavour other other_target} {
  set swapped 0
  dict for {pin slack} [failing $kind $target] {
    for {set round 0} {$round < 3 && [worst $kind $pin] < $target} {incr round} {
      set changed 0
      foreach cell [path_cells $kind $pin] {
        lassign $cell inst output
        set old [$inst getMaster]
        regsub {_ASAP7_75t_(L|R|SL)$} [$old getName] "_ASAP7_75t_$flavour" name
        if {$name eq [$old getName]} continue
        set new [[ord::get_db] findMaster $name]
        if {$new eq "NULL"} continue
        $inst swapMaster $new
        set kept 1
        foreach end [get_fanout -from [get_pins [$inst getName]/$output] -endpoints_only] {
          if {[worst $other [get_full_name $end]] < $other_target} {
            set kept 0
            break
          }
        }
        if {!$kept} {
          $inst swapMaster $old
          continue
        }
        dict set ::swaps [$inst getName] $name
        incr swapped
        incr changed
      }
      if {$changed == 0} break
    }
  }
  return $swapped
}

puts [format "touch-up: before, %d setup endpoints under %.1f ps, %d hold endpoints under %.1f ps" \
  [dict size [failing max $setup_target]] $setup_target [dict size [failing min $hold_target]] $hold_target]
report_worst_slack -max
report_worst_slack -min
set faster [touch_up max $setup_target SL min $hold_target]
set slower [touch_up min $hold_target R max $setup_target]
set setup_left [failing max 0]
set hold_left [failing min 0]
puts [format "touch-up: %d cells to SL for setup, %d cells to R for hold; %d setup and %d hold endpoints still failing" \
  $faster $slower [dict size $setup_left] [dict size $hold_left]]
dict for {pin slack} $setup_left {
  puts [format "touch-up: setup still failing at %s: %.1f ps" $pin $slack]
}
dict for {pin slack} $hold_left {
  puts [format "touch-up: hold still failing at %s: %.1f ps" $pin $slack]
}
report_worst_slack -max
report_worst_slack -min

# Only masters change, so the routes stand.
set out [open $swap_file w]
dict for {name master} $swaps {
  puts $out [list $name $master]
}
close $out
puts "touch-up: [dict size $swaps] swaps written to $swap_file"
