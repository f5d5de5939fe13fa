source [file dirname [info script]]/setup.tcl

read_db $build_dir/4_pdn.odb
read_constraints $::env(SDC_FILE)
set_wire_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use $dont_use_cells

# CHECKS BEFORE PLACEMENT
check_constrained $build_dir/reports/check_setup.txt
check_macros
check_supply_pins

# PORT BUFFERS
# Every signal port meets a buffer of its own: an input drives only that buffer, and an output is
# driven by one. Clock ports, which feed the clock muxes, are left. The scan ports get theirs when the
# chains are stitched.
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster $port_buffer_cell]
set output_port_buffer [[ord::get_db] findMaster $output_port_buffer_cell]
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
  if {[$bterm getIoType] eq "INPUT"} {
    if {[llength $inputs] == 0} continue
    if {[llength $inputs] == 1 && [string match BUF* [[[[lindex $inputs 0] getInst] getMaster] getName]]} continue
  } else {
    if {[llength $drivers] == 0} continue
    if {[llength $drivers] == 1 && [llength $inputs] == 0 \
        && [string match BUF* [[[[lindex $drivers 0] getInst] getMaster] getName]]} continue
  }
  set name port_buffer_$buffered
  set master [expr {[$bterm getIoType] eq "INPUT" ? $port_buffer : $output_port_buffer}]
  set inst [odb::dbInst_create $block $master $name]
  set inner [odb::dbNet_create $block ${name}_net]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm $inputs {
      $iterm disconnect
      $iterm connect $inner
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $inner
  } else {
    foreach iterm [concat $drivers $inputs] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$inst findITerm A] connect $inner
    [$inst findITerm Y] connect $net
  }
  incr buffered
}
puts "place: $buffered port buffers"

# TIE CELLS
# A tie cell that serves several pins over a long net breaks the slew limit at the far pins (1.14 ns
# against 0.32 ns on run 011's routed database), so every pin gets a tie cell of its own.
repair_tie_fanout [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout [lindex $tie_high 0]/[lindex $tie_high 1]

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build_dir/5_gpl.odb
