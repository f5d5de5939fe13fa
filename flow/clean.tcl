source [file dirname [info script]]/layout_setup.tcl
source [file dirname [info script]]/route_retry.tcl

# CLEANING ROUTE OF THE PATCHED DATABASE
# The patch stage's route can leave a few violations that its own later passes do not clear (run 014:
# 26, six shorts and twenty cut spacing faults on V4 and V5, the same after two more passes in the
# same session). This stage reads the patched database in a new session, takes the wires off every
# signal net that the patch route's report names, keeps their guides, and routes once. Cells and
# connections stay as the patch stage left them.
read_db $build_dir/13_patch.odb
set block [ord::get_db_block]
set reports $build_dir/reports
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set cleared 0
set report $reports/patch_drc.rpt
if {![file exists $report]} {
  error "clean: no router report $report from the patch stage"
}
foreach name [report_nets $report] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "clean: the router's report names net $name, which the database lacks"
  }
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr cleared
}
puts "clean: $cleared signal nets named in the patch route's report lose their wires"
if {$cleared > 0} {
  route_with_retry $reports/clean_drc.rpt clean
} else {
  # Nothing to clean: the report of this stage is the patch route's, and the database passes through.
  file copy -force $report $reports/clean_drc.rpt
}
check_antennas -report_file $reports/antenna_clean.rpt
write_db $build_dir/13_clean.odb
