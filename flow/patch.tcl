source [file dirname [info script]]/layout_setup.tcl
source [file dirname [info script]]/route_retry.tcl

# PATCH OF THE ROUTED DATABASE
# The ECO stage judges its edits on the routes that it then takes out, and its full route moves slack
# and slew: on run 012 it left one hold endpoint at FF at -0.75 ps and 15 pins over the slew limit at
# SS, where the routes before it had read +15 ps of hold and, for the worst pin (_791_/A, the far end of
# a 190 um net to an output port's buffer), 0.195 ns of slew against 0.462 ns after. This stage mends
# such leftovers with a few new cells and routes only the nets that they touch.
#
# Extraction drops the router's patches from the database in memory (run 012b: 22,155 M2 minimum-area
# faults in a database written after it), so each judging session, one a mode, writes only a list of
# edits; the apply session reads the routed database afresh, makes the edits and routes their nets.
#   delay PIN MASTER NAME       a delay cell in front of an endpoint pin or output port
#   split PIN MASTER X Y NAME   a buffer at X Y (um) in front of one load pin or output port
#   size INST MASTER            a driver of another drive strength
set phase $::env(PHASE)
set edit_file $build_dir/patch_edits.txt
read_db $build_dir/13_eco.odb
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
    error "patch: no master $name"
  }
  return $master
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
      if {$bterm eq "NULL"} {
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
    size {
      lassign $edit kind name master
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "patch: no instance $name"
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
    default {
      error "patch: unknown edit $edit"
    }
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

if {$phase eq "apply"} {
  set edits [read_edits]
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  if {[llength $edits] == 0} {
    puts "patch: no edits"
    write_db $build_dir/13_patch.odb
    exit
  }
  # The global router follows the edits from here and routes only the nets that they change.
  global_route -start_incremental
  foreach edit $edits {
    apply_edit $edit
  }
  # The new and resized cells are legalized with every other cell locked, with the fill taken out
  # to make room and put back after, as in the ECO stage.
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
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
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
  global_route -end_incremental -congestion_report_file $reports/congestion_patch.rpt
  filler_placement $filler_cells
  global_connect
  check_placement -verbose
  check_supply_pins
  puts "patch: [llength $edits] edits, [llength $added] cells placed, [llength $touched] nets routed again"
  # The route's leftovers go to the cleaning stage, which routes their nets again in a session of its
  # own: on run 014 two more routes of those nets in this session each ended at the 26 violations that
  # the first had left, where one route in a new session on the database written after them (run 014s)
  # reached none.
  route_with_retry $reports/patch_drc.rpt patch
  check_antennas -report_file $reports/antenna_patch.rpt
  write_db $build_dir/13_patch.odb
  exit
}

# JUDGING, one mode a session: the functional session first, then the shift session, which makes the
# functional session's edits before it judges.
set mode $::env(MODE)
read_scenes $mode
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
extract_routed $build_dir/patch_$mode.spef
set edits {}
if {$mode eq "shift"} {
  foreach edit [read_edits] {
    apply_edit $edit
    lappend edits $edit
  }
} elseif {[file exists $edit_file]} {
  file delete $edit_file
}

# The targets leave room for the new routes of the touched nets; the slew target is the ECO stage's
# limit less a tenth. Hold is judged at every corner, setup at SS.
set hold_target 3.0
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

# HOLD
# Each endpoint under the target gets a delay cell on its own pin, the smallest that meets the target
# and leaves setup above its floor. An endpoint that no size serves keeps the smallest cell only where
# it gains hold without breaking setup, and is reported.
set delay_masters {}
foreach pattern $hold_delay_cells {
  lappend delay_masters [get_name [lindex [get_lib_cells $pattern] 0]]
}
set hold_misses [failing min $hold_target]
puts [format "patch %s: %d hold endpoints under %.1f ps" $mode [dict size $hold_misses] $hold_target]
report_worst_slack -min
# Delay cells for hold are named patch_MODE_hold_N, which the layout check counts as hold-fix cells;
# buffers for slew are patch_MODE_slew_N.
set serial 0
proc new_name {kind} {
  return patch_${::mode}_${kind}_[incr ::serial]
}
dict for {pin slack} $hold_misses {
  set setup_before [worst max $pin]
  set name [new_name hold]
  set inst [apply_edit [list delay $pin [lindex $delay_masters 0] $name]]
  set chosen ""
  foreach master $delay_masters {
    $inst swapMaster [find_master $master]
    if {[worst min $pin] >= $hold_target && [worst max $pin] >= min($setup_floor, $setup_before)} {
      set chosen $master
      break
    }
  }
  if {$chosen eq ""} {
    set chosen [lindex $delay_masters 0]
    $inst swapMaster [find_master $chosen]
    puts [format "patch %s: hold at %s stays at %.1f ps with %s (setup %.1f ps)" $mode $pin \
      [worst min $pin] $chosen [worst max $pin]]
  }
  lappend edits [list delay $pin $chosen $name]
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
  set file [file join $::reports patch_slew_$::mode.txt]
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
  error "patch: no default_max_transition found in [corner_libs SS]"
}
set slew_limit [expr {$slew_share * $library_limit}]
puts [format "patch %s: slew judged against %.1f ps" $mode $slew_limit]
set_max_transition $slew_limit [current_design]
set slew_buffer BUFx4_ASAP7_75t_L
set buffer_reach 120.0
set splits 0
set sizes 0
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
      puts "patch $mode: slew at port $pin left to its driver outside"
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
      puts "patch $mode: slew at port $pin not mended ([llength $drivers] drivers, $loads loads)"
      continue
    }
    lappend seen [$net getName]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    lassign [core_point [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] x1 y1
    set count [split_chain [lindex $drivers 0] $pin $x1 $y1]
    puts "patch $mode: port $pin gets $count buffers"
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
    if {$larger eq ""} {
      puts "patch $mode: no larger cell for [$inst getName] ([[$inst getMaster] getName]) at $pin"
      continue
    }
    set edit [list size [$inst getName] [$larger getName]]
    apply_edit $edit
    lappend edits $edit
    incr sizes
  }
  # A driver whose net reaches an output port is mended at the port.
}
puts "patch $mode: $splits nets split and $sizes drivers resized for slew"

set out [open $edit_file w]
foreach edit $edits {
  puts $out $edit
}
close $out
puts "patch $mode: [llength $edits] edits written to $edit_file"
