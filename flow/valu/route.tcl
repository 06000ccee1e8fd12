# Top detailed route

source flow/valu/load.tcl
read_db $::env(VALU_RESULTS)/6_groute.odb
if {$::env(VALU_LAYOUT_SETTINGS) ne ""} { source $::env(VALU_LAYOUT_SETTINGS) }
set ::clock_tree_built 1
read_sdc $::env(VALU_FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
source flow/valu/routing_layers.tcl

# Fill the rows
# Fill and decap cells go in ahead of the router, because decaps placed after it can break spacing to its wires.
puts "Route: filling the rows"
filler_placement $::env(VALU_FILL_CELLS)
global_connect
check_placement

# Route in detail
puts "Route: detailed route"
set drc_report $::env(VALU_REPORTS)/7_route_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# Count the violations left
set violations 0
if {[file exists $drc_report]} {
  set violations [regexp -all {violation type} [exec cat $drc_report]]
}
puts "Route: $violations violations after detailed route"
if {$violations > 0} { error "Route: $violations routing violations, listed in $drc_report" }

write_db $::env(VALU_RESULTS)/7_route.odb
write_def $::env(VALU_RESULTS)/7_route.def
