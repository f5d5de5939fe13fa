source [file dirname [info script]]/setup.tcl

read_db $build_dir/3_scan.odb

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 (upright, crossing the SRAMs' M4 rails) and M6, and an M8/M9 mesh
# whose M9 straps are the block's supply pins. M6 and M8 both run east to west, so sparse M7 straps
# under the mesh join them.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 {*}$m5_strap
add_pdn_stripe -grid core -layer M6 {*}$m6_strap
add_pdn_stripe -grid core -layer M7 {*}$m7_strap
add_pdn_stripe -grid core -layer M8 {*}$mesh_strap
add_pdn_stripe -grid core -layer M9 {*}$mesh_strap
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 and V8 arrays at the default pitch break the deck's via spacing, so their cut pitches are set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM GRID
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_name -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# CHECKS
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_db $build_dir/4_pdn.odb
