set flow_dir [file dirname [file normalize [info script]]]/../flow
source $flow_dir/config.tcl
source $flow_dir/layout_config.tcl
set corner $::env(CORNER)

source $platform_dir/liberty_suppressions.tcl
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_liberty $macro_lib
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
source $::env(SDC_FILE)
# The timer takes the extracted parasitics only from a SPEF: straight after extract_parasitics, with no
# estimate before it, every driver was left unannotated and the trees read about 100 ps short.
set_cut_resistance
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file rootname $::env(CHECK_DB)]_clocks_$corner.spef
write_spef $spef
read_spef $spef
report_parasitic_annotation
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

# ARRIVALS
# Each register's insertion is the mean of its early and late clock arrival, so the derates cancel.
# Clock gates are no sinks, and the SRAMs are listed apart.
proc arrivals {clock} {
  set flops {}
  set srams {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $cell]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
      error "[get_full_name $pin] has no clock arrival"
    }
    set arrival [expr {($early + $late) / 2.0}]
    if {[string match fakeram* $cell]} {
      lappend srams $arrival
    } else {
      lappend flops $arrival
    }
  }
  if {![llength $flops]} {
    error "$clock reaches no register"
  }
  list $flops $srams
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# INSERTION AND SKEW
lassign $clock_insertion_window low high
set means {}
foreach clock {lclk dclk aclk wclk} {
  lassign [arrivals $clock] flops srams
  set average [mean $flops]
  set earliest [tcl::mathfunc::min {*}$flops]
  set latest [tcl::mathfunc::max {*}$flops]
  set skew [expr {$latest - $earliest}]
  dict set means $clock $average
  set line [format "%s %-5s registers %5d, insertion mean %6.1f ps, %6.1f to %6.1f, skew %5.1f ps" \
    $corner $clock [llength $flops] $average $earliest $latest $skew]
  if {[llength $srams]} {
    append line [format ", SRAMs %6.1f to %6.1f ps" [tcl::mathfunc::min {*}$srams] [tcl::mathfunc::max {*}$srams]]
  }
  puts $line
  if {$corner eq "SS" && ($average < $low || $average > $high)} {
    fail [format "%s mean insertion %.1f ps at SS is outside %.0f to %.0f ps" $clock $average $low $high]
  }
  if {$skew > $clock_skew_max} {
    fail [format "%s skew %.1f ps at %s is above %.0f ps" $clock $skew $corner $clock_skew_max]
  }
}

# LCLK, DCLK AND ACLK TOGETHER
set related [lmap clock {lclk dclk aclk} {dict get $means $clock}]
set spread [expr {[tcl::mathfunc::max {*}$related] - [tcl::mathfunc::min {*}$related]}]
puts [format "%s lclk, dclk and aclk mean insertions lie within %.1f ps" $corner $spread]
if {$spread > $clock_spread_max} {
  fail [format "lclk, dclk and aclk mean insertions at %s lie %.1f ps apart, above %.0f ps" $corner $spread $clock_spread_max]
}

if {[llength $failures]} {
  error "[llength $failures] clock targets missed at $corner"
}
puts "PASS clock targets at $corner"
