# Deliberate faults for the layout check: the die stretched to 3:1, 40,000 extra hold-fix buffers
# (about 2,900 um2 at 25,000 put the utilization only 4.2 points off, so 40,000: enough for the hold-fix share and, with the core unchanged, the utilization to fail)
# and every low-Vt cell turned SLVT.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set db [ord::get_db]

set die [$block getDieArea]
set stretched [odb::Rect]
$stretched init [$die xMin] [$die yMin] [expr {[$die xMin] + 3 * [$die dy]}] [$die yMax]
$block setDieArea $stretched

set buffer [$db findMaster BUFx2_ASAP7_75t_R]
for {set index 0} {$index < 40000} {incr index} {
  odb::dbInst_create $block $buffer hold[expr {900000 + $index}]
}

foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin] && ![string match TAPCELL* $name] && ![string match FILLER* $name]} {
    set master [$db findMaster $twin]
    if {$master ne "NULL"} {
      $inst swapMaster $master
    }
  }
}

write_db $::env(FAULT_DB)
