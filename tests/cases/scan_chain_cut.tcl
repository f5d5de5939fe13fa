# Deliberate faults for the scan shift check: chain 3 cut after its 100th flop, one flop of chain 12 bypassed.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Flops of a chain in shift order, through any buffers and hold delay cells that the flow put on the links.
proc next_flop {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set buffered {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          return $inst
        }
        if {[string match BUF* $master] || [string match HB* $master]} {
          lappend buffered [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $buffered
  }
  return ""
}

proc chain_flops {chain} {
  set flops {}
  set flop [next_flop [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]]
  while {$flop ne ""} {
    lappend flops $flop
    set flop [next_flop [[$flop findITerm QN] getNet]]
  }
  return $flops
}

set cut_chain [chain_flops 3]
set cut [lindex $cut_chain 100]
[$cut findITerm SI] disconnect
puts "cut: SI of [$cut getName] (chain 3, flop 100 of [llength $cut_chain]) left open"

set bypass_chain [chain_flops 12]
set skipped [lindex $bypass_chain 50]
set before [lindex $bypass_chain 49]
set after [lindex $bypass_chain 51]
set input [$after findITerm SI]
$input disconnect
$input connect [[$before findITerm QN] getNet]
puts "bypass: [$skipped getName] (chain 12, flop 50 of [llength $bypass_chain]) left out of the chain"

write_db $::env(FAULT_DB)
