set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $thread_count

# LIBRARIES
source $platform_dir/liberty_suppressions.tcl
foreach lib [corner_libs SS] {
  read_liberty $lib
}
read_liberty $macro_lib

# CONSTRAINTS
# A name in the SDC that matches nothing is an error here, not the tool's usual warning.
proc read_constraints {file} {
  rename ::sta::sta_warn ::sta::sta_warn_plain
  proc ::sta::sta_warn {id message} {
    if {$id in {349 351 353 354 355 356 357 361 363 366}} {
      error "constraint matches nothing: $message"
    }
    ::sta::sta_warn_plain $id $message
  }
  set failed [catch {uplevel #0 [list source $file]} message]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_plain ::sta::sta_warn
  if {$failed} {
    error "$file: $message"
  }
}

proc set_wire_parasitics {} {
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

# STAGE CHECKS
# check_setup must be clean but for the clock and reset pins, which have no input delay by design.
proc check_constrained {report} {
  global clock_ports asynchronous_inputs
  check_setup -verbose > $report
  set file [open $report]
  set header ""
  set problems {}
  foreach line [split [read $file] \n] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Warning: (.*)$} $line -> header]} {
      if {![regexp {input ports? missing set_input_delay} $header]} {
        lappend problems $header
      }
    } elseif {[regexp {^\s+(\S+)$} $line -> item] && $header ne ""} {
      if {[regexp {input ports? missing set_input_delay} $header] && $item ni [concat $clock_ports $asynchronous_inputs]} {
        lappend problems "$item has no input delay"
      }
    } else {
      lappend problems "unread line: $line"
    }
  }
  close $file
  if {[llength $problems]} {
    error "check_setup is not clean ([lrange $problems 0 4]), see $report"
  }
}

proc check_supply_pins {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins unconnected, first [lrange $open 0 4]"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      error "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      error "macro $name is turned [$inst getOrient], its pins no longer face a channel"
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        error "macros $name and $other_name overlap"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {![llength $boxes]} {
    error "no macro found"
  }

  # The pin edge faces a free channel of at least the planned width.
  global macro_channel_min
  set channel [expr {round($macro_channel_min * [$block getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getOrient] in {R0 MX}} {
      set x0 [expr {[$box xMin] - $channel}]
      set x1 [$box xMin]
    } else {
      set x0 [$box xMax]
      set x1 [expr {[$box xMax] + $channel}]
    }
    if {$x0 < [$core xMin] || $x1 > [$core xMax]} {
      error "the pins of macro [$inst getName] face the core edge"
    }
    foreach other $boxes {
      lassign $other other_name ox0 oy0 ox1 oy1
      if {$x0 < $ox1 && $ox0 < $x1 && [$box yMin] < $oy1 && $oy0 < [$box yMax]} {
        error "the pins of macro [$inst getName] face macro $other_name"
      }
    }
  }
}
