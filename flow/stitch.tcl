source [file dirname [info script]]/setup.tcl

read_db $build_dir/5_gpl.odb
read_constraints $::env(SDC_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CHAIN ORDER
# Each clock domain gets its own chains, so no chain crosses a tree and no lockup latch is needed. The
# domain's scan flops are ordered along east-west stripes, alternating direction, and the order is cut
# into chains of equal length.
proc stripe_order {insts} {
  global chain_stripe dbu
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set stripe [expr {int($y / ($chain_stripe * $dbu))}]
    set key [expr {$stripe % 2 ? -$x : $x}]
    lappend keyed [list $stripe $key $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc scan_pin_net {flop pin} {
  set iterm [$flop findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# A port's buffer stands inside the core in front of the pin.
proc place_at_port {inst bterm} {
  global dbu
  set core [[ord::get_db_block] getCoreArea]
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 4 * $dbu), [$core xMax] - 4 * $dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 2 * $dbu), [$core yMax] - 2 * $dbu)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set chain 0
set summary {}
foreach {clock count} $scan_chains {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  set flops [stripe_order $flops]
  set length [expr {int(ceil([llength $flops] / double($count)))}]
  for {set part 0} {$part < $count} {incr part} {
    set members [lrange $flops [expr {$part * $length}] [expr {($part + 1) * $length - 1}]]
    if {![llength $members]} {
      error "$clock has too few scan flops for $count chains"
    }

    # A chain never ends on a synchronizer's first stage.
    set last [expr {[llength $members] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
      if {![string match $sync_first_stage_pattern [[lindex $members $index] getName]]} break
    }
    if {$index < 0} {
      error "chain $chain holds only synchronizer first stages"
    }
    set end [lindex $members $index]
    set members [lreplace $members $index $index]
    lappend members $end

    # STITCH
    # The chain starts behind a buffer at its scan_in pin.
    set port [$block findBTerm "scan_in\[$chain\]"]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer] "scan_in_buffer_$chain"]
    set previous [odb::dbNet_create $block "scan_in_buffer_${chain}_net"]
    [$buffer findITerm A] connect [$port getNet]
    [$buffer findITerm Y] connect $previous
    place_at_port $buffer $port
    foreach flop $members {
      [$flop findITerm SI] connect $previous
      set previous [scan_pin_net $flop QN]
    }
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver [$port_net getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set input [[$driver getInst] findITerm A]
      $input disconnect
      $input connect $previous
    } else {
      if {$driver ne "NULL"} {
        $driver disconnect
      }
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer] "scan_out_buffer_$chain"]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $port_net
    }
    place_at_port [[$port_net getFirstOutput] getInst] [$block findBTerm "scan_out\[$chain\]"]
    lappend summary [list $chain $clock [llength $members]]
    incr chain
  }
}

# Tie cells left without a load after the scan outputs were taken from them are removed.
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] > 1} {
      set used 1
    }
  }
  if {!$used} {
    odb::dbInst_destroy $inst
  }
}

set report [open $build_dir/reports/scan_chains.txt w]
foreach entry $summary {
  puts $report [join $entry " "]
}
close $report
puts "stitch: [llength $summary] chains, [join [lmap entry $summary {lindex $entry 2}] { }] flops"

global_connect
write_db $build_dir/6_stitch.odb
