source [file dirname [info script]]/layout_setup.tcl

# Functional mode routes and repairs, shift mode then repairs hold on the same routes in a session of its own.
set mode $::env(MODE)
set reports $build_dir/reports

# Hold target on the final global routes. Of the endpoints within 15 ps of the target on run 019's
# global routes, 99% read at most 10.3 ps (functional) and 10.4 ps (shift) less once extracted after
# detailed routing, so repair here keeps 10 ps in hand and leaves the ECO stage a few dozen endpoints.
set hold_margin_routed 10.0
if {$mode eq "shift"} {
  read_db $build_dir/10_groute_func.odb
  read_scenes shift
  set_dont_use $dont_use_cells
  global_route_settings

  # SHIFT-MODE HOLD
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
  global_route -start_incremental
  unset_dont_use [get_lib_cells $hold_delay_cells]
  set guarded [guard_nets $reports/setup_guard_groute.txt $hold_margin_routed $mode]
  repair_timing -hold -hold_margin $hold_margin_routed -setup_margin $setup_margin -max_buffer_percent $hold_buffer_percent
  if {[llength $guarded]} {
    unset_dont_touch $guarded
  }
  set_dont_use [get_lib_cells $hold_delay_cells]
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/congestion_groute_shift.rpt
  check_placement -verbose
  global_connect
  check_supply_pins

  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
  write_db $build_dir/10_groute.odb
} else {
  read_db $build_dir/9_repair.odb
  read_scenes func
  set_dont_use $dont_use_cells

  # CLOCK RULE
  # The clock trunks, the nets that drive only the tree's buffers, gates and muxes, keep twice their
  # layer's spacing on M4 to M7. Double width is not possible: the kit's width tables allow nothing
  # between the minimum width and five times it. The leaf nets, which reach the registers and SRAMs,
  # keep the default rule: with the rule on all 1,037 clock nets the first detailed-route pass took
  # 36 minutes and left 21,132 violations, most of them on M2 and M3 around the register pins (run 011).
  create_ndr -name clock_spacing -spacing {M4 *2 M5 *2 M6 *2 M7 *2}
  set rule [[ord::get_db_block] findNonDefaultRule clock_spacing]
  set trunks 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [$master isSequential] && ![string match ICG* [$master getName]]} {
        set leaf 1
        break
      }
    }
    if {!$leaf} {
      $net setNonDefaultRule $rule
      incr trunks
    }
  }
  puts "clock rule: $trunks trunk nets"

  # GLOBAL ROUTE
  # Clock nets route on M4 and above. Over the SRAM rows M6 is the only horizontal
  # layer, and the obs bus fills most of it, so the adjustment there covers the straps alone.
  global_route_settings
  global_route -congestion_report_file $reports/congestion_groute.rpt -verbose

  # REPAIR ON ROUTED ESTIMATES
  # Detours around the crowded corridor make some encoder nets three times their Steiner length, so
  # timing is repaired again on the global routes, and the nets that changed are routed again.
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
  # Sign-off read 81 pins over the 0.32 ns slew limit on run 011's final database, mostly at the far end
  # of long nets between repair buffers, which this estimate had read under the limit: the repair keeps
  # a fifth of the limit in hand. scan_en and test_mode are freed from their case analysis for it, as in
  # the detailed placement stage: the resizer leaves nets under case analysis alone, and run 022's
  # sign-off read 29 to 51 SE pins over the limit (0.364 ns at SS) on scan-enable nets that no stage
  # after placement had judged.
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin 20
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental

  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  unset_dont_use [get_lib_cells $hold_delay_cells]
  write_setup_guard $reports/setup_guard_groute.txt
  set guarded [guard_nets $reports/setup_guard_groute.txt $hold_margin_routed $mode]
  repair_timing -hold -hold_margin $hold_margin_routed -setup_margin $setup_margin -max_buffer_percent $hold_buffer_percent
  if {[llength $guarded]} {
    unset_dont_touch $guarded
  }
  set_dont_use [get_lib_cells $hold_delay_cells]
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/congestion_groute_repair.rpt
  check_placement -verbose
  global_connect
  check_supply_pins

  # TIMING ON ROUTED ESTIMATES
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  write_setup_guard $reports/setup_guard_groute.txt

  # CLOCK SLEW ON ROUTED ESTIMATES
  # The register clock pins with the most slew on the global routes, the largest reading of the three
  # corners. Sign-off's limit is 60 ps at TT. Run 047's slow lclk leaf, 63.1 ps at TT once routed and
  # extracted, read 75.4 ps at TT on run 046's global routes, where no other leaf read over 49 ps.
  set slews {}
  set unknown 0
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max_rise]
    if {![string is double -strict $slew]} {
      incr unknown
      continue
    }
    lappend slews [list $slew [get_full_name $pin] [get_full_name [get_nets -of_objects $pin]]]
  }
  set out [open $reports/clock_slew_groute.txt w]
  puts $out "[llength $slews] register clock pins read, $unknown without a slew"
  foreach row [lrange [lsort -real -decreasing -index 0 $slews] 0 19] {
    puts $out [format "%6.1f ps  %s  on %s" {*}$row]
  }
  close $out

  write_db $build_dir/10_groute_func.odb
}
