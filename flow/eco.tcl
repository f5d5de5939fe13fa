source [file dirname [info script]]/layout_setup.tcl

# Functional mode first, then shift mode, each in a session of its own on the routed database.
set mode $::env(MODE)
read_db $build_dir/[dict get {func 12_route.odb shift 13_eco_func.odb} $mode]
read_scenes $mode
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set reports $build_dir/reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The targets here are above zero because the shift session routes the whole block again after the
# edits, and the new routes move the slack of paths that no edit touched. With a 10 ps hold target on
# run 011's routed database, the new routes left SRAM inputs and one output port at FF at -1.8 ps.
set eco_hold_margin [expr {$hold_margin + 10.0}]
set eco_setup_margin 5.0

# EXTRACTED TIMING
proc extract {} {
  global build_dir mode
  extract_routed $build_dir/eco_$mode.spef
}

# Slacks are in the SDC's unit, ps. An endpoint is a register pin or an output port.
proc endpoint {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports $name]
  }
  return $pin
}

# failing endpoints of one kind over every scene, worst first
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

proc worst {kind pin} {
  set slack [get_property [endpoint $pin] [dict get {max slack_max min slack_min} $kind]]
  expr {$slack eq "" || $slack eq "INF" ? 1e6 : $slack}
}

extract
set setup_misses [failing max $eco_setup_margin]
set hold_misses [failing min $eco_hold_margin]
puts [format "eco %s: before, %d setup endpoints under %.1f ps, %d hold endpoints under %.1f ps" $mode \
  [dict size $setup_misses] $eco_setup_margin [dict size $hold_misses] $eco_hold_margin]
report_worst_slack -max
report_worst_slack -min

# The resizer cannot work on extracted parasitics (EST-0104), so the edits are made on the database
# directly and judged by the timer on the extracted nets. The few new nets carry no parasitics until
# the next extraction. Every net that an edit touches is routed again at the end of the session.
set added {}
set touched {}

# PORT BUFFERS
# Every signal port meets a buffer of its own: an input drives only that buffer, and an output is
# driven by one. The flow did not buffer the ports before this stage, and sign-off found 84 ports that
# meet logic directly on run 011's routed database. Clock ports, which feed the clock muxes, are left.
set port_buffer_cell BUFx4_ASAP7_75t_L
if {$mode eq "func"} {
  set port_buffer [[ord::get_db] findMaster $port_buffer_cell]
  set core [$block getCoreArea]
  set buffered 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} continue
    set inputs {}
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      } elseif {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
    set name eco_port_$buffered
    if {[$bterm getIoType] eq "INPUT"} {
      if {[llength $inputs] == 1 && [string match BUF* [[[[lindex $inputs 0] getInst] getMaster] getName]]} continue
      if {[llength $inputs] == 0} continue
      set inst [odb::dbInst_create $block $port_buffer $name]
      set inner [odb::dbNet_create $block ${name}_net]
      foreach iterm $inputs {
        $iterm disconnect
        $iterm connect $inner
      }
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $inner
    } else {
      if {[llength $drivers] == 1 && [llength $inputs] == 0 \
          && [string match BUF* [[[[lindex $drivers 0] getInst] getMaster] getName]]} continue
      if {[llength $drivers] == 0} continue
      set inst [odb::dbInst_create $block $port_buffer $name]
      set inner [odb::dbNet_create $block ${name}_net]
      foreach iterm [concat $drivers $inputs] {
        $iterm disconnect
        $iterm connect $inner
      }
      [$inst findITerm A] connect $inner
      [$inst findITerm Y] connect $net
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 4 * $dbu), [$core xMax] - 4 * $dbu)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 2 * $dbu), [$core yMax] - 2 * $dbu)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend added $inst
    lappend touched [$net getName] [$inner getName]
    incr buffered
  }
  puts "eco func: $buffered port buffers added"
}

# SETUP: HOLD BUFFERS TAKEN OUT
# A hold buffer that repair put on a crossing at placement can cost the slow corner its setup once the
# trees are routed. Hold buffers on a failing path are taken out one at a time from the endpoint back,
# and each stays out only where every endpoint behind it keeps its hold margin.
proc remove_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  lappend ::touched [$input getName]
  return [list $input $loads]
}

proc restore_buffer {name master input loads} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  lappend ::touched [$input getName] [$output getName]
  return $inst
}

proc hold_buffers_on {pin} {
  set buffers {}
  foreach path [find_timing_paths -path_delay max -to [endpoint $pin] -group_path_count 1] {
    foreach point [get_property $path points] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $point pin]]]
      if {$inst ne "NULL" && [string match HB* [[$inst getMaster] getName]] && [lsearch $buffers $inst] < 0} {
        lappend buffers $inst
      }
    }
  }
  lreverse $buffers
}

set removed 0
dict for {pin slack} $setup_misses {
  foreach inst [hold_buffers_on $pin] {
    if {[worst max $pin] >= $::eco_setup_margin} break
    set name [$inst getName]
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set endpoints [get_fanout -from [get_pins $name/Y] -endpoints_only]
    lassign [remove_buffer $inst] input loads
    set hold Inf
    foreach endpoint $endpoints {
      set hold [expr {min($hold, [worst min [get_full_name $endpoint]])}]
    }
    if {$hold < $eco_hold_margin} {
      # The buffer goes back exactly as it stood, orientation included: run 012 put two back unflipped
      # in flipped rows, which joined their VDD pins to the VSS rails (sign-off's grid and LVS).
      set inst [restore_buffer $name $master $input $loads]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      continue
    }
    incr removed
  }
}

# SETUP: FASTER FLAVOUR ON THE FAILING PATH
# Where taking hold buffers out is not enough, the logic cells of the worst path to the endpoint take
# the SLVT flavour of the same cell. The kit's flavours share one footprint and one set of pin shapes,
# so nothing moves. Registers and clock cells keep theirs. A swap stays only where every endpoint
# behind the cell keeps the hold target, and each endpoint gets at most three rounds.
proc setup_path_cells {pin} {
  set cells {}
  foreach path [find_timing_paths -path_delay max -to [endpoint $pin] -group_path_count 1] {
    foreach point [get_property $path points] {
      set sta_pin [get_property $point pin]
      if {[catch {sta::sta_to_db_pin $sta_pin} iterm] || $iterm eq "NULL" || ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || ![regexp {_ASAP7_75t_[LR]$} [$master getName]]} continue
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
      lappend cells [list $inst $iterm]
    }
  }
  return $cells
}

set swapped 0
dict for {pin slack} $setup_misses {
  for {set round 0} {$round < 3 && [worst max $pin] < $eco_setup_margin} {incr round} {
    set changed 0
    foreach cell [setup_path_cells $pin] {
      lassign $cell inst iterm
      set old [$inst getMaster]
      regsub {_ASAP7_75t_[LR]$} [$old getName] {_ASAP7_75t_SL} faster
      set new [[ord::get_db] findMaster $faster]
      if {$new eq "NULL"} continue
      $inst swapMaster $new
      set hold Inf
      foreach endpoint [get_fanout -from [get_pins [$inst getName]/[[$iterm getMTerm] getName]] -endpoints_only] {
        set hold [expr {min($hold, [worst min [get_full_name $endpoint]])}]
      }
      if {$hold < $eco_hold_margin} {
        $inst swapMaster $old
        continue
      }
      incr swapped
      incr changed
    }
    if {$changed == 0} break
  }
}
set still_setup 0
dict for {pin slack} $setup_misses {
  if {[worst max $pin] < 0} {
    puts [format "eco %s: setup still failing at %s: %.1f ps" $mode $pin [worst max $pin]]
    incr still_setup
  }
}
puts "eco $mode: $removed hold buffers taken out, $swapped cells swapped to SLVT for setup, $still_setup endpoints still failing setup"

# HOLD: DELAY CELLS AHEAD OF THE ENDPOINT
# Each endpoint under the target gets one delay cell on its own pin, the smallest that meets the target.
# The cells go in as a batch at the smallest size, and each later round takes the next size for the
# endpoints still under the target, so that the timer updates once a round and not once an edit. An
# endpoint that the largest cell leaves under the target, with setup to spare, gets a second cell in
# front of its pin: on run 011's routed database one cell left 30 shift-mode endpoints at 6.9 to 9.7 ps.
set delay_cells {}
foreach pattern $hold_delay_cells {
  lappend delay_cells [[ord::get_db] findMaster [get_name [lindex [get_lib_cells $pattern] 0]]]
}
set inserted 0
set cells {}
set pending [dict keys $hold_misses]
set all_cells {}
for {set pass 0} {$pass < 2 && [llength $pending]} {incr pass} {
  set cells {}
  foreach pin $pending {
    set name eco_${mode}_hold_$inserted
    set inst [odb::dbInst_create $block [lindex $delay_cells 0] $name]
    set sta_pin [get_pins -quiet $pin]
    if {$sta_pin ne ""} {
      set iterm [sta::sta_to_db_pin $sta_pin]
      set input [$iterm getNet]
      set output [odb::dbNet_create $block ${name}_net]
      $iterm disconnect
      $iterm connect $output
      lassign [$iterm getAvgXY] found x y
    } else {
      # An output port keeps its net, and the driver and any other loads move to a new one. The delay
      # cell goes inside the core, in front of the port's pin.
      set bterm [$block findBTerm $pin]
      set output [$bterm getNet]
      set input [odb::dbNet_create $block ${name}_net]
      foreach other [$output getITerms] {
        $other disconnect
        $other connect $input
      }
      set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
      set core [$block getCoreArea]
      set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 4 * $dbu), [$core xMax] - 4 * $dbu)}]
      set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 2 * $dbu), [$core yMax] - 2 * $dbu)}]
    }
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    lappend touched [$input getName] [$output getName]
    $inst setLocation [expr {$x - 2 * $dbu}] $y
    $inst setPlacementStatus PLACED
    lappend added $inst
    dict set cells $pin $inst
    dict set all_cells $pin $inst
    incr inserted
  }
  set short [dict keys $cells]
  foreach master [lrange $delay_cells 1 end] {
    set still {}
    foreach pin $short {
      if {[worst min $pin] < $eco_hold_margin && [worst max $pin] > 0} {
        lappend still $pin
      }
    }
    foreach pin $still {
      [dict get $cells $pin] swapMaster $master
    }
    set short $still
  }
  set pending {}
  foreach pin [dict keys $cells] {
    if {[worst min $pin] < $eco_hold_margin && [worst max $pin] > 50.0} {
      lappend pending $pin
    }
  }
  puts "eco $mode: delay cell pass $pass, [dict size $cells] endpoints, [llength $pending] still under the target with setup to spare"
}
set unmet {}
dict for {pin inst} $all_cells {
  if {[worst max $pin] < 0 || [worst min $pin] < $eco_hold_margin} {
    lappend unmet [format "%s hold %.1f setup %.1f (%s)" $pin [worst min $pin] [worst max $pin] \
      [[$inst getMaster] getName]]
  }
}
puts [format "eco %s: %d hold buffers taken out, %d delay cells added, %d endpoints still under %.1f ps hold or failing setup" \
  $mode $removed $inserted [llength $unmet] $eco_hold_margin]
foreach line [lrange $unmet 0 49] {
  puts "eco $mode: not met: $line"
}

# SLEW
# Drivers of pins over the slew limit on the extracted nets take the next drive strength of their own
# kind, up to three rounds. The limits are Liberty's, read by report_check_types; tie cells are split
# below instead.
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

proc slew_violators {} {
  set file [file join $::build_dir reports eco_slew_$::mode.txt]
  report_check_types -max_slew -violators > $file
  set pins {}
  set in [open $file]
  foreach line [split [read $in] "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $in
  lsort -unique $pins
}

set dont_use_names {}
foreach pattern $dont_use_cells {
  foreach cell [get_lib_cells -quiet $pattern] {
    lappend dont_use_names [get_name $cell]
  }
}
set resized 0
for {set round 0} {$round < 3} {incr round} {
  set drivers {}
  foreach pin [slew_violators] {
    set sta_pin [get_pins -quiet $pin]
    if {$sta_pin eq ""} continue
    set iterm [sta::sta_to_db_pin $sta_pin]
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      set driver ""
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq ""} continue
    }
    # Tie cells are split below, and the clock trees stay as built.
    if {[string match TIE* [[$driver getMaster] getName]]} continue
    set clocked 0
    foreach other [$driver getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "CLOCK"} {
        set clocked 1
      }
    }
    if {$clocked} continue
    if {[lsearch -exact $drivers $driver] < 0} {
      lappend drivers $driver
    }
  }
  if {[llength $drivers] == 0} break
  set changed 0
  foreach inst $drivers {
    set larger [next_size [$inst getMaster]]
    if {$larger eq ""} continue
    $inst swapMaster $larger
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
        lappend touched [[$iterm getNet] getName]
      }
    }
    if {[lsearch -exact $added $inst] < 0} {
      lappend added $inst
    }
    incr changed
  }
  puts "eco $mode: slew round $round, [llength $drivers] drivers, $changed resized"
  incr resized $changed
  if {$changed == 0} break
}
puts "eco $mode: $resized drivers resized for slew, [llength [slew_violators]] pins still over"

# A long net from one driver to one load that is still over the limit, as the repair buffers' runs
# across the macro field were on run 011 (0.456 ns against 0.32 ns over 189 um), gets a buffer halfway.
set slew_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set split 0
foreach pin [slew_violators] {
  set sta_pin [get_pins -quiet $pin]
  if {$sta_pin eq ""} continue
  set iterm [sta::sta_to_db_pin $sta_pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} continue
  set driver ""
  set loads {}
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver $other
    } elseif {[$other isInputSignal]} {
      lappend loads $other
    }
  }
  if {$driver eq "" || [llength $loads] != 1} continue
  set load [lindex $loads 0]
  lassign [$driver getAvgXY] found x0 y0
  lassign [$load getAvgXY] found x1 y1
  set name eco_slew_$split
  set inst [odb::dbInst_create $block $slew_buffer $name]
  set output [odb::dbNet_create $block ${name}_net]
  $load disconnect
  $load connect $output
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
  $inst setPlacementStatus PLACED
  lappend added $inst
  lappend touched [$net getName] [$output getName]
  incr split
}
puts "eco $mode: $split long nets split by a buffer halfway"

# TIE CELLS
# A tie cell that serves several pins over a long net breaks the slew limit at the far pins (1.14 ns
# against 0.32 ns on run 011's routed database), so every pin gets a tie cell of its own beside it.
if {$mode eq "func"} {
  set ties 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] < 2} continue
    foreach iterm [lrange $loads 1 end] {
      set name eco_tie_$ties
      set inst [odb::dbInst_create $block [$driver getMaster] $name]
      set output [odb::dbNet_create $block ${name}_net]
      $iterm disconnect
      $iterm connect $output
      [$inst findITerm [expr {[string match TIELO* [[$driver getMaster] getName]] ? "L" : "H"}]] connect $output
      lassign [$iterm getAvgXY] found x y
      $inst setLocation [expr {$x - 2 * $dbu}] $y
      $inst setPlacementStatus PLACED
      lappend added $inst
      lappend touched [$output getName]
      incr ties
    }
    lappend touched [$net getName]
  }
  puts "eco func: $ties tie cells added"
}

# PLACE THE CHANGES
# The new cells are legalized while every other cell stays locked, with the fill taken out to make room
# and put back after, as in the fill stage, so that the router sees it.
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
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supply_pins

# ROUTE
# The functional session's edits are routed with the shift session's, once. The block is then routed
# again whole: every signal wire is taken out and routed from fresh global routes. Two ways of routing
# only the touched nets failed on run 011's routed database: an incremental global and detailed route
# on the old guides broke the connectivity of thousands of untouched nets, and a fresh global route of
# the 2,374 touched nets followed by the detailed router grew to 2.2 million violations in the first
# pass, so only a full route is trusted here.
if {$mode eq "func"} {
  puts "eco func: [llength [lsort -unique $touched]] nets touched, routed in the shift session"
  write_db $build_dir/13_eco_func.odb
} else {
  foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  puts "eco shift: [llength [lsort -unique $touched]] nets touched, $rerouted nets routed again"
  global_route -congestion_report_file $reports/congestion_eco.rpt -verbose
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
  check_antennas -report_file $reports/antenna_eco.rpt

  # Extraction drops the router's patches, so the database is written first.
  write_db $build_dir/13_eco.odb
  extract
  puts [format "eco shift: after the route, %d setup and %d hold endpoints failing in shift mode" \
    [dict size [failing max 0]] [dict size [failing min 0]]]
  report_worst_slack -max
  report_worst_slack -min
}
