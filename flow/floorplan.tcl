source [file dirname [info script]]/setup.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_verilog $build_dir/1_synth.v
link_design $design_name
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREA AFTER SCAN SWAP
proc master_area {master} {
  expr {[$master getWidth] * [$master getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron]) ** 2}
}

set twins [dict create]
foreach {plain scan} $scan_flop_twins {
  dict set twins $plain $scan
}
set cell_area 0.0
set macro_area 0.0
set macros {}
set macro_master ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    lappend macros $inst
    set macro_master $master
    continue
  }
  if {[regexp {^(\w+?)_ASAP7_75t_(\w+)$} [$master getName] -> base vt] && [dict exists $twins $base]} {
    set master [[ord::get_db] findMaster [dict get $twins $base]_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

# DIE AND CORE
# The SRAM pins sit on M4 tracks only when the macro edges do, so the row count is chosen to put the
# north core edge, where set A lies flush, on the same M4 track phase as the mirrored pins.
set m4_pitch 0.048
proc north_edge_on_track {rows} {
  global m row_height m4_pitch
  set top [expr {round(($m + $rows * $row_height) * 1000)}]
  set pitch [expr {round($m4_pitch * 1000)}]
  expr {$top % $pitch == $pitch / 2}
}

# The die is exactly twice as wide as tall. The core holds the cells as they will be after the clock
# trees and timing repair, taps and macros at the target utilization. Taps are estimated from a first
# sizing and then added.
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_area [master_area $tap_master]
set tap_estimate 0.0
for {set pass 0} {$pass < 2} {incr pass} {
  set core_area [expr {($cell_area * $cell_growth + $macro_area + $tap_estimate) / $target_utilization}]
  set m $core_margin
  set a $aspect_ratio
  set die_height [expr {(($a + 1) * 2 * $m + sqrt(((($a + 1) * 2 * $m) ** 2) - 4 * $a * (4 * $m * $m - $core_area))) / (2 * $a)}]
  set rows [expr {int(ceil(($die_height - 2 * $m) / $row_height))}]
  while {![north_edge_on_track $rows]} {
    incr rows
  }
  set die_height [expr {$rows * $row_height + 2 * $m}]
  set die_width [expr {$aspect_ratio * $die_height}]
  set core_width [expr {$die_width - 2 * $m}]
  set taps_per_row [expr {ceil($core_width / (2.0 * $tap_distance)) + 2}]
  set tap_estimate [expr {$rows * $taps_per_row * $tap_area}]
}
set core_height [expr {$rows * $row_height}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr {$die_width - $m}] [expr {$die_height - $m}]] -site $site_name
source $platform_dir/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, cells %.1f um2 (%.1f um2 with growth), macros %.1f um2, taps about %.1f um2" \
  $die_width $die_height $core_width $core_height $cell_area [expr {$cell_area * $cell_growth}] $macro_area $tap_estimate]

# MACRO FIELD
# Columns in mirrored pairs, whose pins face one shared channel. Set A lies on the north core edge and
# set B on the south edge. The field splits the rest of the core between the west units and the east
# units by their cell area.
proc unit_area {prefixes} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach prefix $prefixes {
      if {[string match $prefix* [$inst getName]]} {
        set area [expr {$area + [master_area [$inst getMaster]]}]
        break
      }
    }
  }
  return $area
}

set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set columns {}
foreach inst $macros {
  set name [$inst getName]
  if {![regexp $macro_set_pattern $name -> set] || ![regexp $macro_column_pattern $name -> column]} {
    error "macro $name has no set and column in its name"
  }
  dict lappend columns $column [list $set $inst]
}
set column_count [dict size $columns]
if {$column_count % 2} {
  error "$column_count macro columns do not form pairs"
}
set pair_width [expr {2 * $macro_width + $macro_channel_min}]
set field_width [expr {$column_count / 2 * $pair_width}]
set west_area [unit_area $west_units]
set east_area [unit_area $east_units]
if {$west_area == 0 || $east_area == 0} {
  error "no cells found for the west units ($west_units) or the east units ($east_units)"
}
set field_x [expr {$m + ($core_width - $field_width) * $west_area / ($west_area + $east_area)}]
set field_x [expr {round($field_x / $site_width) * $site_width}]
set core_top [expr {$m + $core_height}]

# Pins are on the macro's west edge, and the control pins near its top. Set A is mirrored about the x
# axis so that the control pins of both rows face the corridor between them. The first column of each
# pair is also mirrored about the y axis, so that its pins face east into the pair's channel.
set channels {}
foreach column [lsort -integer [dict keys $columns]] {
  set pair [expr {$column / 2}]
  set x [expr {$field_x + $pair * $pair_width}]
  set pins_east [expr {$column % 2 == 0}]
  if {!$pins_east} {
    set x [expr {$x + $macro_width + $macro_channel_min}]
    lappend channels [list [expr {$x - $macro_channel_min}] $x]
  }
  foreach entry [dict get $columns $column] {
    lassign $entry set inst
    if {$set == $north_set} {
      $inst setOrient [expr {$pins_east ? "R180" : "MX"}]
      $inst setLocation [expr {round($x * $dbu)}] [expr {round(($core_top - $macro_height) * $dbu)}]
    } else {
      $inst setOrient [expr {$pins_east ? "MY" : "R0"}]
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($m * $dbu)}]
    }
    $inst setPlacementStatus FIRM
  }
}
set field_end [expr {$field_x + $field_width}]
puts [format "floorplan: macro field x %.3f to %.3f um, west units %.1f um2, east units %.1f um2" \
  $field_x $field_end $west_area $east_area]

# CHANNEL BLOCKAGES
# Global placement keeps out of the channels between the macros' pins, so they stay free for the escape
# routes from the SRAMs' M4 pins and for the hold buffers on their inputs, which repair places there
# later. A partial blockage would be taken as a hard one by the legalizer and strand the channel's end caps.
foreach channel $channels {
  lassign $channel x0 x1
  create_blockage -region [list $x0 $m $x1 [expr {$m + $macro_height}]] -soft
  create_blockage -region [list $x0 [expr {$core_top - $macro_height}] $x1 $core_top] -soft
}

# PIN PLACEMENT
suppress_message PPL 70
proc pin_row {pins side layer start step} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set position $start
  foreach pin $pins {
    set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
    switch $side {
      west  { set location [list 0 $position]; set size [list 0.4 $width] }
      east  { set location [list [expr {[$die xMax] / double($dbu)}] $position]; set size [list 0.4 $width] }
      south { set location [list $position 0]; set size [list $width 0.4] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

proc port_width {name} {
  set width 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^$name\\\[\\d+\\\]\$" [$bterm getName]]} {
      incr width
    }
  }
  return $width
}

# obs bus on M6: half over each SRAM row, the same heights on both edges, clear of the M6 straps
set strap_width [dict get $m6_strap -width]
set strap_space [dict get $m6_strap -spacing]
set strap_pitch [dict get $m6_strap -pitch]
set strap_offset [dict get $m6_strap -offset]
set m6_pitch 0.064
proc clear_of_straps {y} {
  global m strap_width strap_space strap_pitch strap_offset
  set phase [expr {fmod($y - $m - $strap_offset + $strap_pitch, $strap_pitch)}]
  set band [expr {2 * $strap_width + $strap_space}]
  expr {$phase > $band + $strap_space + 0.05 && $phase < $strap_pitch - $strap_space - 0.05}
}
set obs_width [port_width obs_in]
set half [expr {$obs_width / 2}]
set heights {}
foreach band [list [list $m $half] [list [expr {$core_top - $macro_height}] $half]] {
  lassign $band bottom count
  set slots {}
  for {set y [expr {$bottom + $m6_pitch}]} {$y < $bottom + $macro_height - $m6_pitch} {set y [expr {$y + 2 * $m6_pitch}]} {
    if {[clear_of_straps $y]} {
      lappend slots $y
    }
  }
  if {[llength $slots] < $count} {
    error "only [llength $slots] M6 slots over an SRAM row for $count obs bits"
  }
  set skip [expr {([llength $slots] - $count) / 2}]
  lappend heights {*}[lrange $slots $skip [expr {$skip + $count - 1}]]
}
set bit 0
foreach y $heights {
  pin_row "obs_in\[$bit\]" west $obs_pin_layer $y 0
  pin_row "obs_out\[$bit\]" east $obs_pin_layer $y 0
  incr bit
}

# sample stream on the west edge, M4, over the middle of the core
set smp_pins [concat [bus smp_data [port_width smp_data]] smp_valid]
set step [expr {4 * 0.048}]
set span [expr {[llength $smp_pins] * $step}]
pin_row $smp_pins west $pin_layer_horizontal [expr {$die_height / 2 - $span / 2}] $step

# lanes on the east edge, M4, around the word clock at the centre
set lane_pins [bus lane_data [port_width lane_data]]
set lane_half [expr {[llength $lane_pins] / 2}]
set step [expr {4 * 0.048}]
set centre [expr {$die_height / 2}]
pin_row [lrange $lane_pins 0 [expr {$lane_half - 1}]] east $pin_layer_horizontal [expr {$centre - 2.0 - $lane_half * $step}] $step
pin_row {wclk wclk_rst_n} east $pin_layer_horizontal [expr {$centre - 0.48}] 0.96
pin_row [lrange $lane_pins $lane_half end] east $pin_layer_horizontal [expr {$centre + 2.0}] $step

# south edge: clocks at the centre, control beside them, AXI to the west, scan to the east
set centre [expr {$die_width / 2}]
pin_row {lclk dclk aclk sclk} south $pin_layer_vertical [expr {$centre - 1.44}] 0.96
pin_row {sysref lclk_rst_n dclk_rst_n aclk_rst_n test_mode scan_en} south $pin_layer_vertical [expr {$centre - 8.0}] 0.96
set axi_pins {}
foreach port [get_ports axi_*] {
  lappend axi_pins [get_full_name $port]
}
set axi_pins [lsort -dictionary $axi_pins]
# The AXI row ends 4 um west of the macro field, at two M5 tracks a pin or more where the west region allows.
set step [expr {8 * 0.048}]
while {[llength $axi_pins] * $step > $field_x - 4.0 - $m && $step > 2 * 0.048} {
  set step [expr {$step - 0.048}]
}
pin_row $axi_pins south $pin_layer_vertical [expr {$field_x - 4.0 - [llength $axi_pins] * $step}] $step
# Scan pins sit near their chains' flops: the lclk and wclk chains east of the macro field, the dclk
# and aclk chains, whose registers lie in the west units, just west of the AXI row.
set east_scan {}
set west_scan {}
set chain 0
foreach {clock count} $scan_chains {
  for {set k 0} {$k < $count} {incr k} {
    set pair [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
    if {$clock in $west_scan_clocks} {
      lappend west_scan {*}$pair
    } else {
      lappend east_scan {*}$pair
    }
    incr chain
  }
}
set scan_step [expr {8 * 0.048}]
pin_row $east_scan south $pin_layer_vertical [expr {$field_end + 4.0}] $scan_step
pin_row $west_scan south $pin_layer_vertical \
  [expr {$field_x - 4.0 - [llength $axi_pins] * $step - 4.0 - [llength $west_scan] * $scan_step}] $scan_step

set misplaced {}
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend misplaced [$bterm getName]
  }
}
if {[llength $misplaced]} {
  error "[llength $misplaced] pins unplaced or off the die, first [lrange $misplaced 0 4]"
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

check_macros
write_db $build_dir/2_floorplan.odb
