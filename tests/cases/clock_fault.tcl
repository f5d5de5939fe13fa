# Deliberate faults for the clock check: aclk padded far past the window, one wclk leaf (a lane FIFO read
# clock leaf) delayed.
source [file dirname [file normalize [info script]]]/../../flow/config.tcl
foreach lib [corner_libs SS] {
  read_liberty $lib
}
read_liberty $macro_lib
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

set mux [$block findInst aclk_select.select_gate]
for {set pad 0} {$pad < 8} {incr pad} {
  set net [[$mux findITerm Y] getNet]
  insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name aclk_fault_$pad -net_name aclk_fault_net_$pad
}

foreach net [$block getNets] {
  if {[string match clknet_leaf_*fifo.read_clk [$net getName]]} {
    set leaf [$net getName]
    for {set pad 0} {$pad < 6} {incr pad} {
      insert_buffer -net $leaf -buffer_cell BUFx2_ASAP7_75t_R -buffer_name wclk_fault_$pad -net_name wclk_fault_net_$pad
    }
    break
  }
}

write_db $::env(FAULT_DB)
