# Deliberate faults for the floorplan check: one obs pin off its partner's height, one macro turned away from its channel.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

set pin [lindex [[$block findBTerm {obs_out[5]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set shifted [list [$box xMin] [expr {[$box yMin] + 640}] [$box xMax] [expr {[$box yMax] + 640}]]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer {*}$shifted

# The second column of the first pair is turned about its axis, so its pins face the next pair's back.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match {*g_column?\[1?\]*} [$inst getName]] && [$inst getOrient] eq "R0"} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setPlacementStatus FIRM
    break
  }
}

write_db $::env(FAULT_DB)
