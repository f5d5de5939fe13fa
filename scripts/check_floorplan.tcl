source [file dirname [file normalize [info script]]]/../flow/setup.tcl

set database $::env(CHECK_DB)
read_db $database
read_constraints $::env(SDC_FILE)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

proc area {box} {
  global dbu
  expr {[$box getDX] * [$box getDY] / $dbu / $dbu}
}

# OUTLINE AND UTILIZATION
set die [$block getDieArea]
set core [$block getCoreArea]
set ratio [expr {[$die dx] / double([$die dy])}]
if {abs($ratio - $aspect_ratio) > 0.01} {
  fail [format "die is %.3f times as wide as tall" $ratio]
}
set tap_master [[ord::get_db] findMaster $tap_cell]
set used 0.0
set logic 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match FILLER* [$master getName]]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  set used [expr {$used + $area}]
  if {![$master isBlock] && [$master getName] ne [$tap_master getName]} {
    set logic [expr {$logic + $area}]
  }
}
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set utilization [expr {$used / $core_area}]

# The placed design is held to the target as it will be after the clock trees and repair.
set projected [expr {($used + $logic * ($cell_growth - 1)) / $core_area}]
puts [format "utilization %.1f%% placed, %.1f%% with the planned growth of %.0f%%" [expr {100 * $utilization}] \
  [expr {100 * $projected}] [expr {100 * ($cell_growth - 1)}]]
if {abs($projected - $target_utilization) > 0.05} {
  fail [format "utilization with growth %.1f%% is not within 5 points of %.0f%%" [expr {100 * $projected}] [expr {100 * $target_utilization}]]
}

# MACROS
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$box yMin] != [$core yMin] && [$box yMax] != [$core yMax]} {
    fail "$name is flush with neither the north nor the south core edge"
  }
  set halo [expr {round($macro_halo * $dbu)}]
  foreach row [$block getRows] {
    set rowbox [$row getBBox]
    if {[$rowbox xMin] < [$box xMax] + $halo && [$rowbox xMax] > [$box xMin] - $halo &&
        [$rowbox yMin] < [$box yMax] + $halo && [$rowbox yMax] > [$box yMin] - $halo} {
      fail "row [$row getName] lies inside the halo of $name"
      break
    }
  }
}
if {[catch check_macros message]} {
  fail $message
}
# Two sets, each as many 32-bit macros as a 40-bit word a lane needs
set lanes $::env(LANES)
set planned_macros [expr {2 * ((40 * $lanes + 31) / 32)}]
if {$macros != $planned_macros} {
  fail "$macros macros where the plan has $planned_macros for $lanes lanes"
}
set channel_blockages 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr channel_blockages
  }
}
# one channel for each pair of columns, in both rows
if {$channel_blockages < $macros / 2} {
  fail "$channel_blockages soft blockages in the macro channels"
}

# PINS
proc side {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return inside
}

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  switch -glob $name {
    smp_* - obs_in* { set expected west }
    obs_out* - lane_data* - wclk - wclk_rst_n { set expected east }
    default { set expected south }
  }
  set found [side $bterm]
  if {$found ne $expected} {
    fail "$name is on the $found side, not $expected"
  }
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if {[string range $layer 1 end] > [string range $max_routing_layer 1 end]} {
    fail "$name is on $layer, above $max_routing_layer"
  }
  if {[regexp {^obs_in\[(\d+)\]$} $name -> bit]} {
    set partner [$block findBTerm "obs_out\[$bit\]"]
    if {[[$bterm getBBox] yMin] != [[$partner getBBox] yMin]} {
      fail "obs_in\[$bit\] and obs_out\[$bit\] are at different heights"
    }
  }
}

# ROUTING LAYERS
if {$max_routing_layer ne "M7"} {
  fail "signal routing is set up to $max_routing_layer"
}

# SCAN CHAINS
set domain [dict create]
foreach clock {lclk dclk aclk wclk} {
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    dict set domain [[sta::sta_to_db_inst $cell] getName] $clock
  }
}
set chains [dict create]
for {set chain 0} {$chain < 16} {incr chain} {
  # The chain starts behind the buffer at its scan_in pin.
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  set clocks {}
  set length 0
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} break
    incr length
    lappend clocks [dict get $domain [$next getName]]
    set last $next
    set net [[$next findITerm QN] getNet]
  }
  set clocks [lsort -unique $clocks]
  if {$length == 0 || [llength $clocks] != 1} {
    fail "chain $chain has $length flops on clocks {$clocks}"
    continue
  }
  dict lappend chains [lindex $clocks 0] $chain
  if {[string match $sync_first_stage_pattern [$last getName]]} {
    fail "chain $chain ends on [$last getName], a synchronizer's first stage"
  }
}
foreach {clock count} $scan_chains {
  set found [expr {[dict exists $chains $clock] ? [llength [dict get $chains $clock]] : 0}]
  if {$found != $count} {
    fail "$found chains on $clock where the plan has $count"
  }
}

if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: clean"
