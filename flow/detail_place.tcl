source [file dirname [info script]]/setup.tcl

read_db $build_dir/6_stitch.odb
read_constraints $::env(SDC_FILE)
set_wire_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use_cells

# PORT BUFFERS AT THEIR PINS
# Global placement leaves a port's buffer where the logic pulls it. Each buffer that is alone on a signal
# port's net, the placement stage's port_buffer_N and the buffers that synthesis left on ports, is set
# back in front of its pin, so that the wire between buffer and pin, which the block's timing models
# leave out, stays short. On run 022 the synthesis buffers on lane_data stayed where placement left
# them, and the models read those outputs up to 10 ps early.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set moved 0
set synthesis_buffers 0
set resized 0
set port_buffer [[ord::get_db] findMaster $port_buffer_cell]
set output_port_buffer [[ord::get_db] findMaster $output_port_buffer_cell]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] != 1} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set inst [[lindex $iterms 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 4 * $dbu), [$core xMax] - 4 * $dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 2 * $dbu), [$core yMax] - 2 * $dbu)}]
  $inst setLocation $x $y
  incr moved
  if {![string match port_buffer_* [$inst getName]]} {
    incr synthesis_buffers
    # A synthesis buffer takes the port buffers' cell, the outputs' on an output. The models leave out
    # the wire between an output's cell and its pin, and run 023's view check read obs_out and lane_data
    # up to 4.0 ps early behind BUFx2 buffers over nets of up to 1.36 fF, where 3 ps are allowed.
    set master [expr {[$bterm getIoType] eq "INPUT" ? $port_buffer : $output_port_buffer}]
    if {[[$inst getMaster] getName] ne [$master getName]} {
      $inst swapMaster $master
      incr resized
    }
  }
}
set added 0
foreach inst [$block getInsts] {
  if {[string match port_buffer_* [$inst getName]]} {
    incr added
  }
}
if {$moved - $synthesis_buffers != $added} {
  error "detail place: [expr {$moved - $synthesis_buffers}] of $added port buffers are alone on a port's net"
}
puts "detail place: $moved port buffers set in front of their pins ($synthesis_buffers from synthesis, $resized of them resized to $port_buffer_cell or, on outputs, $output_port_buffer_cell)"

# LANE START CLUSTER
# The lane run flag and the dclk frame reference reach their wclk first stages under a 150 ps bound,
# and the lane edge offset holds the difference of the two paths. Global placement left
# lane_edge_choice.frame_reg 130 um from its first stage (run 030: 0.11 ps over the bound), and moving
# that flop alone left the buffer that placement had put on the wire at the old site, which doubled
# the path (run 035). The launching flops, their path cells, the three synchronizers and the
# detector's wclk flops are therefore set together, and the flag's other loads hang on a buffer.
set cluster_patterns {framer.lane_run_reg lane_edge_choice.frame_reg lane_run_crossing.* lane_run_falling_crossing.*
  lane_edge_choice.frame_crossing.* lane_edge_choice.frame_history* lane_edge_choice.settle* lane_edge_choice.detect_*}
set cluster_first_stages {lane_run_crossing.stage1_reg lane_run_falling_crossing.stage1_reg lane_edge_choice.frame_crossing.stage1_reg}
set cluster_launch {framer.lane_run_reg lane_edge_choice.frame_reg}
set cluster {}
foreach inst [$block getInsts] {
  foreach pattern $cluster_patterns {
    if {[string match $pattern [$inst getName]]} {
      dict set cluster [$inst getName] $inst
      break
    }
  }
}
foreach name [concat $cluster_first_stages $cluster_launch] {
  if {![dict exists $cluster $name]} {
    error "detail place: lane start cluster lacks $name"
  }
}

# Path cells, from each first stage back to its launching flop. Buffers that placement put on the
# old long wire are taken out.
set cluster_nets {}
set unbuffered 0
foreach name $cluster_first_stages {
  set net [[[dict get $cluster $name] findITerm D] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "detail place: [$net getName] on the lane start path has no driver"
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[$inst getName] ni $cluster_launch && [llength $inputs] != 1} {
      error "detail place: [$inst getName] on the lane start path of $name is not a buffer or inverter"
    }
    if {[string match BUF* [[$inst getMaster] getName]] && [llength [$net getBTerms]] == 0} {
      set source [[lindex $inputs 0] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $source
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      set net $source
      incr unbuffered
      continue
    }
    dict set cluster_nets [$net getName] $net
    if {[$inst getName] in $cluster_launch} break
    dict set cluster [$inst getName] $inst
    set net [[lindex $inputs 0] getNet]
  }
}

# The launching flops and the inverters take the SLVT flavour, the inverters at least twice the unit
# drive. With the cluster set and the synthesis cells, the flag path kept only 14.5 ps of its bound at
# SS at the clock stage (run 035), 71.6 ps of it in the flop and 34.7 ps in a unit RVT inverter.
set path_cells [concat $cluster_launch [lmap net [dict values $cluster_nets] {[[$net getFirstOutput] getInst] getName}]]
foreach name [lsort -unique $path_cells] {
  set inst [$block findInst $name]
  set cell [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] _ASAP7_75t_SL]
  regsub {^INVx1_} $cell INVx2_ cell
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "detail place: no $cell for $name"
  }
  $inst swapMaster $master
}

# Site: the median of the pins outside the cluster on its signal nets. Scan connections and nets of
# more than cluster_net_pins pins (resets, the synchronized flags) reach across the block and are
# left out.
set cluster_net_pins 16
set xs {}
set ys {}
dict for {name inst} $cluster {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $cluster_nets [$net getName]]} continue
    if {[llength [$net getITerms]] > $cluster_net_pins} continue
    if {[[$iterm getMTerm] getName] in {SE SI}} continue
    foreach other [$net getITerms] {
      if {[dict exists $cluster [[$other getInst] getName]] || [[$other getMTerm] getName] in {SE SI}} continue
      lassign [$other getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
}
if {[llength $xs] < 4} {
  error "detail place: the lane start cluster has [llength $xs] outside pins"
}
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set site_x [lindex $xs [expr {[llength $xs] / 2}]]
set site_y [lindex $ys [expr {[llength $ys] / 2}]]
# A site over a macro or its halo moves to the nearest free edge.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [expr {int(($macro_halo + 2.0) * $dbu)}]
  set x0 [expr {[$box xMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  if {$site_x <= $x0 || $site_x >= $x1 || $site_y <= $y0 || $site_y >= $y1} continue
  set moves [list [list [expr {$site_x - $x0}] $x0 $site_y] [list [expr {$x1 - $site_x}] $x1 $site_y] \
    [list [expr {$site_y - $y0}] $site_x $y0] [list [expr {$y1 - $site_y}] $site_x $y1]]
  lassign [lindex [lsort -integer -index 0 $moves] 0] distance site_x site_y
}

# OTHER LOADS
set split 0
dict for {name net} $cluster_nets {
  set outside {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![dict exists $cluster [[$iterm getInst] getName]]} {
      lappend outside $iterm
    }
  }
  if {![llength $outside]} continue
  set buffer [odb::dbInst_create $block $port_buffer lane_start_split_$split]
  set branch [odb::dbNet_create $block lane_start_split_net_$split]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  foreach iterm $outside {
    $iterm disconnect
    $iterm connect $branch
  }
  dict set cluster [$buffer getName] $buffer
  puts "detail place: [llength $outside] loads of [$net getName] outside the lane start cluster split off behind [$buffer getName]"
  incr split
}

# The members go in rows of four around the site, for legalization below to pack.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set index 0
set rows [expr {([dict size $cluster] + 3) / 4}]
dict for {name inst} $cluster {
  set column [expr {$index % 4}]
  set row [expr {$index / 4}]
  $inst setLocation [expr {$site_x + ($column - 2) * 2 * $dbu}] [expr {$site_y + ($row - $rows / 2) * $row_height}]
  $inst setPlacementStatus PLACED
  incr index
}
puts [format "detail place: %d lane start cells set at (%.1f, %.1f) um, the median of %d outside pins, %d buffers taken off their paths" \
  [dict size $cluster] [expr {$site_x / double($dbu)}] [expr {$site_y / double($dbu)}] [llength $xs] $unbuffered]

# ELECTRICAL REPAIR
# The resizer leaves nets under case analysis alone, so scan_en and test_mode are freed while the slew
# and fanout repair runs, to give the thousands of SE pins a buffer tree and test_mode its long run to
# the clock muxes and reset synchronizers.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -max_wire_length $max_wire_length
set_case_analysis 0 [get_ports {scan_en test_mode}]

# LEGALIZATION
# Cells that global placement left over the macro field are moved as far as the next free rows.
detailed_placement -max_displacement {60 60}
check_placement -verbose
global_connect
check_supply_pins

write_db $build_dir/7_dpl.odb
