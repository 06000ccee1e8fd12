# Lane tile clock tree

set layout_corners $::env(CORNERS)
source flow/load.tcl
read_db $::env(RESULTS_DIR)/4_place.odb
read_sdc_strict $::env(FLOW_SDC_FILE)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Estimate clock wires on M5
# The platform's clock wire estimate is about 2.7 times the resistance of M5, where the upper levels of the tree run.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Build the tree
puts "Clock tree: building from core_clk"
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -max_skew $::env(CTS_MAX_SKEW) -no_inverters
set_propagated_clock [all_clocks]

# Read the constraints again, so that the port budgets count from the built tree
set ::clock_tree_built 1
read_sdc_strict $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# Repair slew and load, then setup at the slow corner and hold at the fast one
puts "Clock tree: repair"
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# Legalize
puts "Clock tree: detailed placement"
detailed_placement
estimate_parasitics -placement
global_connect
source flow/check_placed.tcl

write_db $::env(RESULTS_DIR)/5_cts.odb
write_def $::env(RESULTS_DIR)/5_cts.def

# Report the insertion delay for the top
set insertion_stage 5_cts
source flow/clock_report.tcl

# Report timing at both corners
set report $::env(REPORTS_DIR)/5_cts_timing.rpt
report_check_types -scenes slow -max_delay -digits 1 > $report
report_check_types -scenes fast -min_delay -digits 1 >> $report
report_tns -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_clock_skew -digits 1 >> $report
report_clock_latency -digits 1 >> $report
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [exec head -n 30 $report]
