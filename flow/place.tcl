# Lane tile placement

source flow/load.tcl
read_db $::env(RESULTS_DIR)/3_pdn.odb
read_sdc_strict $::env(FLOW_SDC_FILE)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Stop on gaps in the constraints
set gaps $::env(REPORTS_DIR)/4_place_constraint_gaps.rpt
check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -no_clock -loops > $gaps
if {[file size $gaps] > 0} {
  error "the constraints leave ports or endpoints untimed, as listed in $gaps"
}

# Place globally
puts "Placement: global placement"
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# Place the spare cells, where the grade has them
if {[info exists ::env(SPARE_GATES)] && $::env(SPARE_GATES) ne ""} {
  puts "Placement: spare cells"
  source flow/spares.tcl
}

# Stitch the scan chains by location
puts "Placement: scan stitch"
source flow/scan_stitch.tcl
global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY)

# Check the constraints again, with the chains' new endpoints
check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -no_clock -loops > $gaps
if {[file size $gaps] > 0} {
  error "the stitched tile has untimed ports or endpoints, as listed in $gaps"
}

# Buffer the ports and repair slew and load
puts "Placement: port buffers and design repair"
estimate_parasitics -placement
buffer_ports
repair_design

# Repair setup before the clock tree
puts "Placement: timing repair"
repair_timing -setup

# Legalize
puts "Placement: detailed placement"
detailed_placement
estimate_parasitics -placement
global_connect
source flow/check_placed.tcl

write_db $::env(RESULTS_DIR)/4_place.odb
write_def $::env(RESULTS_DIR)/4_place.def
write_verilog $::env(RESULTS_DIR)/4_place.v

# Report timing at the slow corner
set report $::env(REPORTS_DIR)/4_place_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Count cells by kind and Vt
set counts [dict create total 0 taps 0 ties 0 flops 0 latches 0 slvt 0 lvt 0 rvt 0]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  dict incr counts total
  if {[string match TAPCELL* $master]} { dict incr counts taps }
  if {[string match TIE* $master]} { dict incr counts ties }
  if {[string match SDF* $master]} { dict incr counts flops }
  if {[string match DLL* $master]} { dict incr counts latches }
  switch -glob $master {
    *_SL { dict incr counts slvt }
    *_L  { dict incr counts lvt }
    *_R  { dict incr counts rvt }
  }
}
set summary $::env(REPORTS_DIR)/4_place_summary.rpt
set channel [open $summary w]
dict for {kind count} $counts {
  puts $channel [format "cells_%-7s %d" $kind $count]
}
puts $channel [format "slvt_share %.1f%%" [expr {100.0 * [dict get $counts slvt] / [dict get $counts total]}]]
puts $channel [format "wns_ps %.1f" [sta::worst_slack -max]]
puts $channel [format "tns_ps %.1f" [sta::total_negative_slack -max]]
close $channel
report_design_area >> $summary

puts "Placement: summary"
puts [exec cat $summary]
puts [exec head -n 4 $report]
