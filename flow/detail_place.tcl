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
