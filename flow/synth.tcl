yosys -import
package require json

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl
set build_dir $::env(BUILD_DIR)
set lanes $::env(LANES)
set design_file $::env(DESIGN_JSON)

# SOURCES
set design [json::json2dict [read [open $design_file]]]
set sources {}
foreach file [dict get $design files] {
  lappend sources [file normalize $file]
}

# LIBERTY
# ABC reads only plain Liberty, so the gzipped views are unpacked into the build folder.
file mkdir $build_dir/lib
set libs {}
foreach lib [corner_libs SS] {
  set plain $build_dir/lib/[file rootname [file tail $lib]]
  if {[file extension $lib] ne ".gz"} {
    set plain $build_dir/lib/[file tail $lib]
  }
  if {![file exists $plain]} {
    exec gzip -dcf $lib > $plain
  }
  lappend libs $plain
}
set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
read_liberty -overwrite -setattr liberty_cell -lib {*}$libs $macro_lib

# ELABORATION
read_slang --top $design_name -G LANES=$lanes --keep-hierarchy --ignore-assertions {*}$sources
setattr -unset init
hierarchy -check -top $design_name

# Wrappers stay whole through mapping, so that a clock mux or a synchronizer keeps its own cells.
set modules [split [string trim [tee -q -s result.string select -list-mod =*]] \n]
foreach module [concat $wrapper_modules $unit_modules] {
  if {[llength [lsearch -all -glob $modules "$module\$*"]]} {
    setattr -mod -set keep_hierarchy 1 =$module\$*
  }
}

# GENERIC SYNTHESIS
# The design is sorted after the generic passes and again before mapping. Without the sorts, four runs
# on the same inputs wrote four netlists of 47,141 cells whose net names differ: the designs were equal
# as sorted RTLIL after the generic passes but kept their objects in another order, which splitnets and
# ABC follow. A build from the committed files did not repeat the netlist of the runs before it. With
# both sorts, three runs wrote the same netlist byte for byte (45,801 cells, run 016).
synth -top $design_name -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge
sort

# REGISTER NAMES
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*
opt_clean -purge

# MAPPING
dfflibmap -liberty $build_dir/lib/asap7sc7p5t_SEQ_[lindex $vt_flavours 0]VT_SS_nldm_220123.lib {*}$dont_use_args
opt
setundef -zero
sort
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -D $clock_period_ps {*}$lib_args {*}$dont_use_args

# UNIT NAMES
# Cells that abc or the generic passes left unnamed get a public name inside their module, so that
# flattening prefixes them with the unit's instance name.
foreach module $unit_modules {
  if {[llength [lsearch -all -glob $modules "$module\$*"]]} {
    yosys rename -enumerate -pattern u% =$module\$*
  }
}
setattr -mod -unset keep_hierarchy
flatten
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# CHECKS AND OUTPUT
tee -o $build_dir/synth_check.txt check -mapped -assert
tee -o $build_dir/synth_stat.txt stat {*}$lib_args -liberty $macro_lib
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v

# CELL COUNT
set counts [dict create cells 0 flops 0 buffers 0 ties 0 macros 0]
set stat [open $build_dir/synth_stat.txt]
foreach line [split [read $stat] \n] {
  if {![regexp {^\s+(\d+)\s+\S+\s+(\w+)$} $line -> count cell]} continue
  if {$cell ne $macro_name && ![string match *_ASAP7_75t_* $cell]} continue
  if {[string match $macro_name $cell]} {
    dict incr counts macros $count
    continue
  }
  dict incr counts cells $count
  switch -glob $cell {
    DFF* - SDF* { dict incr counts flops $count }
    BUF* - HB* { dict incr counts buffers $count }
    TIE* { dict incr counts ties $count }
  }
}
close $stat
if {[dict get $counts cells] == 0} {
  error "no cell counted in $build_dir/synth_stat.txt"
}
set report [open $build_dir/cell_count.txt w]
puts $report "LANES $lanes"
dict for {kind count} $counts {
  puts $report "$kind $count"
}
close $report
