source [file dirname [info script]]/layout_setup.tcl

read_db $build_dir/10_groute.odb

# FILL
# Every free site gets a filler or a decap cell ahead of detailed routing, so the router sees them and
# no decap lands beside a finished wire.
filler_placement $filler_cells
check_placement -verbose
global_connect
check_supply_pins

write_db $build_dir/11_fill.odb
