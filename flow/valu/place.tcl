# Top placement

source flow/valu/load.tcl
read_db $::env(VALU_RESULTS)/3_pdn.odb
read_sdc $::env(VALU_FLOW_SDC)
source $::env(SET_RC_TCL)
set_dont_use $::env(VALU_DONT_USE)
set_routing_layers -signal M2-M7

# Place globally
puts "Placement: global placement"
global_placement -timing_driven -routability_driven -density $::env(VALU_PLACE_DENSITY)

# Buffer the ports and repair slew and load
puts "Placement: port buffers and design repair"
estimate_parasitics -placement
buffer_ports
repair_design

# Repair setup with the placement estimate
puts "Placement: timing repair"
estimate_parasitics -placement
repair_timing -setup

# Legalize
puts "Placement: detailed placement"
detailed_placement
check_placement
global_connect
estimate_parasitics -placement

write_db $::env(VALU_RESULTS)/4_place.odb
write_def $::env(VALU_RESULTS)/4_place.def

# Report timing at the slow corner
set stage 4_place
source flow/valu/report.tcl
