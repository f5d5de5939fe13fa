source [file dirname [info script]]/layout_setup.tcl

# Extracted timing of one database in one mode, each corner read as its own scene. The worst paths and
# a summary line for each corner go to reports/final_timing_MODE.txt for the run records.
set mode $::env(MODE)
read_db $::env(REPORT_DB)
read_scenes $mode
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
extract_routed $build_dir/timing_report_$mode.spef

set out [open $build_dir/reports/final_timing_$mode.txt w]
foreach corner {SS TT FF} {
  set scene ${mode}_$corner
  foreach kind {max min} {
    if {$mode eq "shift" && $kind eq "max"} continue
    # A later search frees the paths of the one before, so each list is read before the next search.
    set paths [find_timing_paths -path_delay $kind -scenes [sta::find_scene $scene] -group_path_count 100000 \
      -endpoint_path_count 1 -sort_by_slack -slack_max 0]
    set failing [llength $paths]
    set tns 0.0
    foreach path $paths {
      set tns [expr {$tns + [get_property $path slack]}]
    }
    set worst [find_timing_paths -path_delay $kind -scenes [sta::find_scene $scene] -sort_by_slack]
    set worst_slack [get_property [lindex $worst 0] slack]
    puts $out [format "%-5s %s %s worst %8.1f ps  failing endpoints %5d  total %10.1f ps" $mode $corner \
      [dict get {max setup min hold} $kind] $worst_slack $failing $tns]
  }
}
# Pins over their slew limit, at every corner of the mode.
report_check_types -max_slew -violators > $build_dir/reports/final_slew_$mode.txt
set over 0
set in [open $build_dir/reports/final_slew_$mode.txt]
foreach line [split [read $in] "\n"] {
  if {[string match "*(VIOLATED)*" $line]} {
    incr over
  }
}
close $in
puts $out [format "%-5s slew: %d pins over the limit (reports/final_slew_%s.txt)" $mode $over $mode]
close $out

foreach corner {SS TT FF} {
  set scene ${mode}_$corner
  foreach kind {max min} {
    if {$mode eq "shift" && $kind eq "max"} continue
    report_checks -path_delay $kind -scenes [sta::find_scene $scene] -group_path_count 3 -digits 1 \
      -fields {slew cap fanout} > $build_dir/reports/final_${mode}_${corner}_$kind.txt
  }
}
