# Lane tile power grid

source flow/load.tcl
read_db $::env(RESULTS_DIR)/2_floorplan.odb

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5
# The M5 straps are the tile's supply pins, which the top joins from its own M6 straps. Nothing is drawn above M5.
# The strap pitch is 112 M5 tracks and the first strap is centered on a track, so that every strap lies on the track grid.
define_pdn_grid -name tile -voltage_domains CORE -pins M5
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.376 -offset 0.246
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
pdngen

# Check the grid
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(RESULTS_DIR)/3_pdn.odb
write_def $::env(RESULTS_DIR)/3_pdn.def
