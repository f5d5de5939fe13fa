set flow_dir [file dirname [file normalize [info script]]]/../flow
source $flow_dir/config.tcl
source $flow_dir/layout_config.tcl
set corner $::env(CORNER)
set_thread_count $thread_count

source $platform_dir/liberty_suppressions.tcl
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_liberty $macro_lib
read_db $::env(CHECK_DB)
read_spef $::env(VIEWS_DIR)/${design_name}_$corner.spef
report_parasitic_annotation

# CONSTRAINTS
# The functional SDC as the views read it, without the clock ports' driving cell. It is read before the
# tree is declared built, so every port delay is a plain one against its clock, and the clocks are
# propagated after it. The loads are kept for the clock-to-output tables. The ports held by case analysis
# are left out: the timer gives them a slack of one period, though no path starts there.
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
rename set_load set_load_sdc
set loads [dict create]
proc set_load {args} {
  foreach port [lindex $args end] {
    dict set ::loads [get_name $port] [lindex $args end-1]
  }
  set_load_sdc {*}$args
}
rename set_case_analysis set_case_analysis_sdc
set constants {}
proc set_case_analysis {value objects} {
  foreach port $objects {
    lappend ::constants [get_name $port]
  }
  set_case_analysis_sdc $value $objects
}
set ::clock_tree_built 0
source $::env(SDC_FILE)
foreach command {set_driving_cell set_load set_case_analysis} {
  rename $command {}
  rename ${command}_sdc $command
}
set clocks [get_clocks *]
set_propagated_clock $clocks

# The model's arcs carry no derate and no uncertainty, so neither does this timing.
unset_timing_derate
set_clock_uncertainty 0 $clocks

# ARCS
# Each clock in turn launches every data input and captures every output at zero delay, with the
# paths between clocks cut. A setup arc is then the period less the input's setup slack, a hold arc the
# negative of its hold slack, and a clock-to-output delay the period less the output's setup slack
# (early: its hold slack). Each output also gives its net's total capacitance with the SDC load, because
# the model's table leaves the wire inside the block out.
foreach clock $clocks {
  foreach other $clocks {
    if {$other ne $clock} {
      set_false_path -from $clock -to $other
    }
  }
}
set inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni [concat $clock_ports $constants]} {
    lappend inputs $port
  }
}
foreach clock $clocks {
  unset_input_delay -clock $clock $inputs
  unset_output_delay -clock $clock [all_outputs]
}
set out [open $::env(ARCS_FILE) w]
foreach clock $clocks {
  set name [get_name $clock]
  set period [get_property $clock period]
  set_input_delay 0 -clock $clock $inputs
  set_output_delay 0 -clock $clock [all_outputs]
  foreach port $inputs {
    foreach rf {rise fall} {
      set setup [get_property $port slack_max_$rf]
      set hold [get_property $port slack_min_$rf]
      if {$setup ne "INF"} {
        puts $out [format "setup %s %s %s %.5f" [get_name $port] $name $rf [expr {$period - $setup}]]
      }
      if {$hold ne "INF"} {
        puts $out [format "hold %s %s %s %.5f" [get_name $port] $name $rf [expr {-$hold}]]
      }
    }
  }
  foreach port [all_outputs] {
    set load [dict get $loads [get_name $port]]
    set bterm [[ord::get_db_block] findBTerm [get_name $port]]
    set net [sta::find_net [[$bterm getNet] getName]]
    set total [expr {[sta::Net_capacitance $net [sta::cmd_scene] max] * 1e15}]
    foreach rf {rise fall} {
      set setup [get_property $port slack_max_$rf]
      set hold [get_property $port slack_min_$rf]
      if {$setup ne "INF" && $hold ne "INF"} {
        puts $out [format "output %s %s %s %.5f %.5f %s %.5f" [get_name $port] $name $rf [expr {$period - $setup}] \
          $hold $load $total]
      }
    }
  }
  unset_input_delay -clock $clock $inputs
  unset_output_delay -clock $clock [all_outputs]
}
close $out
puts "arcs written for $corner"
