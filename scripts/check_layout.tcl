source [file dirname [file normalize [info script]]]/../flow/layout_setup.tcl

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

proc master_area {master} {
  global dbu
  expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}
}

# CELL CLASSES
# Hold-fix cells are the buffers that repair_timing -hold inserts, which it names hold<N>, and the delay
# cells of the ECO and patch stages, which they name eco_func_hold_<N>, eco_shift_hold_<N>,
# patch_func_hold_<N> and patch_shift_hold_<N>. Fill, decap
# and tap cells are physical only and count in no share.
set physical {FILLER* DECAP* TAPCELL*}
proc physical_only {master} {
  global physical
  foreach pattern $physical {
    if {[string match $pattern [$master getName]]} {
      return 1
    }
  }
  return 0
}

set instances 0
set logic 0
set slvt 0
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  incr instances
  if {[$master isBlock]} {
    set used [expr {$used + [master_area $master]}]
    continue
  }
  if {[physical_only $master]} {
    if {[string match TAPCELL* [$master getName]]} {
      set used [expr {$used + [master_area $master]}]
    }
    continue
  }
  incr logic
  set area [master_area $master]
  set cell_area [expr {$cell_area + $area}]
  set used [expr {$used + $area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  if {[regexp {^hold\d+$|^(eco|patch)_(func|shift)_hold_\d+$} [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
  }
}
if {$logic == 0} {
  error "no standard cells found"
}

# INSTANCES
puts [format "instances %d, of which %d standard cells without fill, decap and taps" $instances $logic]

# HOLD-FIX AREA
set hold_share [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold-fix cells %d, %.1f of %.1f um2, %.2f%% of standard-cell area" $hold_cells $hold_area $cell_area $hold_share]
if {$hold_share > $hold_fix_share_max} {
  fail [format "hold-fix cells take %.2f%% of standard-cell area, above %.0f%%" $hold_share $hold_fix_share_max]
}

# SLVT SHARE
set slvt_share [expr {100.0 * $slvt / $logic}]
puts [format "SLVT cells %d of %d, %.1f%%" $slvt $logic $slvt_share]
if {$slvt_share > $slvt_share_max} {
  fail [format "SLVT cells are %.1f%% of instances, above %.0f%%" $slvt_share $slvt_share_max]
}

# OUTLINE AND UTILIZATION
set die [$block getDieArea]
set core [$block getCoreArea]
set ratio [expr {[$die dx] / double([$die dy])}]
puts [format "die %.3f x %.3f um, %.3f times as wide as tall" [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}] $ratio]
if {abs($ratio - $aspect_ratio) > 0.01} {
  fail [format "die is %.3f times as wide as tall" $ratio]
}
set utilization [expr {100.0 * $used / ([$core dx] * [$core dy] / $dbu / $dbu)}]
puts [format "utilization %.1f%% (cells, taps and macros over the core)" $utilization]
if {abs($utilization - 100 * $target_utilization) > 5} {
  fail [format "utilization %.1f%% is not within 5 points of %.0f%%" $utilization [expr {100 * $target_utilization}]]
}

if {[llength $failures]} {
  error "[llength $failures] layout targets missed"
}
puts "PASS layout targets"
