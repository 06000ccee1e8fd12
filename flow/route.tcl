# Lane tile detailed route

set layout_corners $::env(CORNERS)
source flow/load.tcl
read_db $::env(RESULTS_DIR)/6_groute.odb
set ::clock_tree_built 1
read_sdc_strict $::env(FLOW_SDC_FILE)
source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Fill the rows
# Fill and decap cells go in ahead of the router, because decaps placed after it can break spacing to its wires.
puts "Route: filling the rows"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Route in detail
puts "Route: detailed route"
set drc_report $::env(REPORTS_DIR)/7_route_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# Count the violations left
set violations 0
if {[file exists $drc_report]} {
  set violations [regexp -all {violation type} [exec cat $drc_report]]
}
puts "Route: $violations violations after detailed route"

write_db $::env(RESULTS_DIR)/7_route.odb
write_def $::env(RESULTS_DIR)/7_route.def
