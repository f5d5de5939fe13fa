read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set out_dir $::env(CHECK_DIR)

# CHAIN TABLE
# One line per chain from the stitch report: index, clock, length. Any other line fails the check.
set lengths {}
set report [open $::env(CHAIN_REPORT)]
foreach line [split [read $report] \n] {
  if {[string trim $line] eq ""} continue
  if {![regexp {^(\d+) (\w+) (\d+)$} $line -> index clock length]} {
    error "unread line in $::env(CHAIN_REPORT): $line"
  }
  if {$index != [llength $lengths]} {
    error "chain $index is out of order in $::env(CHAIN_REPORT)"
  }
  lappend lengths $length
}
close $report

set ports 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_in\[*\]} [$bterm getName]]} {
    incr ports
  }
}
if {$ports != [llength $lengths]} {
  error "[llength $lengths] chains in the report, $ports scan_in ports in the database"
}

# Every scan flop must lie on exactly one chain, so the lengths add up to the scan flop count.
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set total [tcl::mathop::+ {*}$lengths]
if {$total != $scan_flops} {
  error "chains hold $total flops, the database has $scan_flops scan flops"
}

set table [open $out_dir/lengths.hex w]
foreach length $lengths {
  puts $table [format %04x $length]
}
close $table

# NETLIST
# Cells without a signal pin (taps, fillers, decaps) have no model and are left out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out_dir/netlist.v
puts "scan_shift: [llength $lengths] chains, $total scan flops, netlist in $out_dir"
