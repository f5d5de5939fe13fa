source [file dirname [info script]]/setup.tcl

read_db $build_dir/2_floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN SWAP
# scan_replace does not work on this kit, so each DFFHQN is rebuilt as the SDFH of the same drive and
# flavour under its own name. SE goes to scan_en now. Until the chains are stitched, each SI is looped to
# its own QN, which keeps every endpoint constrained and adds no wire.
set twins [dict create]
foreach {plain scan} $scan_flop_twins {
  dict set twins $plain $scan
}
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^(\w+?)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> base vt]} continue
  if {![dict exists $twins $base]} continue
  set twin [$db findMaster [dict get $twins $base]_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "no scan twin for [[$inst getMaster] getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}
puts "scan: $swapped flops swapped for their scan twins"

# The reset synchronizers' flops (DFFASRHQN) have no scan twin. The two falling-edge flops of the lane
# edge detector (DFFLQN) stay off the chains too: in a chain behind a rising-edge flop a falling-edge
# flop takes the new bit half a cycle later and the chain loses a stage.
set left {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] && ![string match DFFASRHQN* $master] && ![string match DFFLQN* $master]} {
    lappend left "[$inst getName] ($master)"
  }
}
if {[llength $left]} {
  error "[llength $left] flops have no scan twin, first [lrange $left 0 4]"
}

write_db $build_dir/3_scan.odb
