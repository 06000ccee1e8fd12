# Lane tile global route

set layout_corners $::env(CORNERS)
source flow/load.tcl
read_db $::env(RESULTS_DIR)/5_cts.odb
set ::clock_tree_built 1
read_sdc_strict $::env(FLOW_SDC_FILE)
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)

# Stop on overflow
# The router goes on past overflow of the adjusted capacity, and lists it only in its congestion report, so the report must stay empty.
proc stop_on_overflow {report} {
  if {[file exists $report] && [file size $report] > 0} {
    error "global routing left overflow, listed in $report"
  }
  puts "Global route: no overflow"
}

# Route globally
puts "Global route: routing"
set congestion $::env(REPORTS_DIR)/6_groute_congestion.rpt
file delete $congestion
global_route -congestion_report_file $congestion -verbose
stop_on_overflow $congestion

# Repair on the routed wires
puts "Global route: repair"
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
set congestion $::env(REPORTS_DIR)/6_groute_congestion_repair.rpt
file delete $congestion
global_route -end_incremental -congestion_report_file $congestion
stop_on_overflow $congestion
estimate_parasitics -global_routing

# Check antennas on the global routes
# The kit's LEF states no antenna rule and the kit has no diode cell, so the check can only report zero and nothing is repaired.
set antenna_violations [check_antennas -report_file $::env(REPORTS_DIR)/6_groute_antenna.rpt]
puts "Global route: $antenna_violations antenna violations"

global_connect
source flow/check_placed.tcl
write_db $::env(RESULTS_DIR)/6_groute.odb
write_def $::env(RESULTS_DIR)/6_groute.def

# Report timing at both corners
set report $::env(REPORTS_DIR)/6_groute_timing.rpt
report_check_types -scenes slow -max_delay -digits 1 > $report
report_check_types -scenes fast -min_delay -digits 1 >> $report
report_tns -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [exec head -n 12 $report]
