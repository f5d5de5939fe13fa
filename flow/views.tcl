set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl
source $flow_dir/layout_config.tcl
set build_dir $::env(BUILD_DIR)
set view $::env(VIEW)
set views $build_dir/views
file mkdir $views
set_thread_count $thread_count

# One corner a session: with several loaded, every view would take the slow corner's clock-to-output.
# A mode's SDC is resolved on the SS parasitics, which its port budgets measure.
set corner [expr {$view in {func shift} ? "SS" : $view}]
source $platform_dir/liberty_suppressions.tcl
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_liberty $macro_lib
read_db $build_dir/final.odb
set ::clock_tree_built 1

if {$view in {func shift}} {
  # MODE CONSTRAINTS
  read_spef $views/${design_name}_SS.spef
  source $::env([dict get {func SDC_FILE shift SDC_SHIFT_FILE} $view])
  write_sdc -no_timestamp $views/$design_name.$view.sdc
} else {
  # CONSTRAINTS
  # The clock ports lose their driving cell: write_timing_model would count its delay into every arc,
  # and the top level drives the clocks from its own tree. The data inputs keep theirs, so that the
  # scalar setup and hold arcs are taken at the input slew that the block is signed off with.
  rename set_driving_cell set_driving_cell_sdc
  proc set_driving_cell {args} {
    set ports {}
    foreach port [lindex $args end] {
      if {[get_name $port] ni $::clock_ports} {
        lappend ports $port
      }
    }
    set_driving_cell_sdc {*}[lrange $args 0 end-1] $ports
  }
  source $::env(SDC_FILE)
  rename set_driving_cell {}
  rename set_driving_cell_sdc set_driving_cell

  # PARASITICS AND TIMING MODEL
  # The timer takes the extracted parasitics only from a SPEF (run 011), so the SPEF is read back before
  # the model is written.
  set_cut_resistance
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $views/${design_name}_$corner.spef
  read_spef $views/${design_name}_$corner.spef
  report_parasitic_annotation
  write_timing_model -library_name ${design_name}_$corner -cell_name $design_name $views/${design_name}_$corner.lib
}

# CORNER-FREE VIEWS
if {$view eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design_name.lef
  write_verilog $views/$design_name.v

  # PIN ORDER
  # One line a pin, by edge and then along it: west and east from south to north, south and north from
  # west to east.
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[$box xMin] == [$die xMin]} {
      set edge west
      set position $y
    } elseif {[$box xMax] == [$die xMax]} {
      set edge east
      set position $y
    } elseif {[$box yMin] == [$die yMin]} {
      set edge south
      set position $x
    } elseif {[$box yMax] == [$die yMax]} {
      set edge north
      set position $x
    } else {
      error "pin [$bterm getName] lies on no edge of the die"
    }
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    lappend pins [list $edge $position [$bterm getName] $layer $x $y]
  }
  set order [open $views/$design_name.pins.csv w]
  puts $order "edge,pin,layer,x_um,y_um"
  foreach edge {west east south north} {
    foreach pin [lsort -real -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
      lassign $pin edge position name layer x y
      puts $order [format "%s,%s,%s,%.3f,%.3f" $edge $name $layer $x $y]
    }
  }
  close $order
}
