# Top global route

source flow/valu/load.tcl
read_db $::env(VALU_RESULTS)/5_cts.odb
if {$::env(VALU_LAYOUT_SETTINGS) ne ""} { source $::env(VALU_LAYOUT_SETTINGS) }
set ::clock_tree_built 1
read_sdc $::env(VALU_FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
set_dont_use $::env(VALU_DONT_USE)
source flow/valu/routing_layers.tcl
set results $::env(VALU_RESULTS)
set reports $::env(VALU_REPORTS)
set stage 6_groute

# Stop on overflow
# The router goes on past overflow of the adjusted capacity, and lists it only in its congestion report, so its total must stay within the stage's limit in tracks.
proc stop_on_overflow {report} {
  set tracks 0
  if {[file exists $report]} {
    set channel [open $report r]
    foreach {- excess} [regexp -all -inline {congestion:(\d+)} [read $channel]] { incr tracks $excess }
    close $channel
  }
  if {$tracks > $::env(VALU_OVERFLOW_TRACKS)} {
    error "global routing left $tracks tracks of overflow, over the limit of $::env(VALU_OVERFLOW_TRACKS), listed in $report"
  }
  puts "Global route: $tracks tracks of overflow, limit $::env(VALU_OVERFLOW_TRACKS)"
}

# Route globally
# A last track or two of overflow is accepted here, because repair moves and reroutes cells. The routes after repair must be free of it.
puts "Global route: routing"
set congestion $reports/${stage}_congestion.rpt
file delete $congestion
global_route -congestion_report_file $congestion -congestion_iterations 150 -allow_congestion -verbose

# Repair on the routed wires, setup at SS and hold at FF
puts "Global route: repair"
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(VALU_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(VALU_HOLD_MARGIN)
detailed_placement
set congestion $reports/${stage}_congestion_repair.rpt
file delete $congestion
global_route -end_incremental -congestion_report_file $congestion
stop_on_overflow $congestion
write_guides $results/$stage.guide
source flow/valu/congestion.tcl
estimate_parasitics -global_routing

# Check antennas on the global routes
# The kit's LEF states no antenna rule and the kit has no diode cell, so the check can only report zero and nothing is repaired.
set antenna_violations [check_antennas -report_file $reports/${stage}_antenna.rpt]
puts "Global route: $antenna_violations antenna violations"

# Check the placement, the supplies and the free M7 tracks
check_placement
global_connect
source flow/valu/check_m7.tcl

write_db $results/$stage.odb
write_def $results/$stage.def

# Report the clock arrivals and timing
source flow/valu/clock_report.tcl
source flow/valu/report.tcl
