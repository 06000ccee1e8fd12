# Top global route estimate at placement

source flow/valu/load.tcl
read_db $::env(VALU_RESULTS)/4_place.odb
if {$::env(VALU_LAYOUT_SETTINGS) ne ""} { source $::env(VALU_LAYOUT_SETTINGS) }
read_sdc $::env(VALU_FLOW_SDC)
source $::env(SET_RC_TCL)
set results $::env(VALU_RESULTS)
set reports $::env(VALU_REPORTS)

# Route globally on M2 to M7
source flow/valu/routing_layers.tcl
set stage 4_route_estimate
set congestion $reports/${stage}_congestion.rpt
file delete $congestion
global_route -guide_file $results/$stage.guide -congestion_report_file $congestion -allow_congestion \
  -congestion_iterations 150 -verbose

# Count the wires across the spine and the overflow
source flow/valu/congestion.tcl

# Check the free M7 tracks and report timing on the global routes
source flow/valu/check_m7.tcl
estimate_parasitics -global_routing
source flow/valu/report.tcl
