# Lane tile final database, netlist and reports

set layout_corners $::env(CORNERS)
source flow/load.tcl
read_db $::env(RESULTS_DIR)/7_route.odb
set ::clock_tree_built 1
read_sdc_strict $::env(FLOW_SDC_FILE)

# Check the routed tile
puts "Final: checks"
check_placement
set opens [check_wiring]
if {$opens > 0} { error "$opens wiring faults in the routed tile" }
set drc_report $::env(REPORTS_DIR)/8_final_drc.rpt
drt::check_drc -output_file $drc_report
set violations [regexp -all {violation type} [exec cat $drc_report]]
puts "Final: $violations routing rule violations"

# Write the database, the layout and the netlist
# The netlist leaves out the tap, fill and decap cells, which have no logic.
write_db $::env(RESULTS_DIR)/8_final.odb
write_def $::env(RESULTS_DIR)/8_final.def
write_verilog -remove_cells {TAPCELL_* FILLER* DECAP*} $::env(RESULTS_DIR)/8_final.v

# Extract the wires and time them
puts "Final: extraction"
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/8_final.spef
read_spef $::env(RESULTS_DIR)/8_final.spef

# Report the insertion delay for the top
set insertion_stage 8_final
source flow/clock_report.tcl

# Report timing at both corners
set report $::env(REPORTS_DIR)/8_final_timing.rpt
report_check_types -scenes slow -max_delay -digits 1 > $report
report_check_types -scenes fast -min_delay -digits 1 >> $report
report_tns -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Count cells by kind and Vt
set block [ord::get_db_block]
set counts [dict create total 0 taps 0 fill 0 clock 0 hold 0 flops 0 latches 0 slvt 0 lvt 0 rvt 0]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master] || [string match DECAP* $master]} {
    dict incr counts fill
    continue
  }
  dict incr counts total
  if {[string match TAPCELL* $master]} { dict incr counts taps }
  if {[string match clkbuf* [$inst getName]]} { dict incr counts clock }
  if {[string match hold* [$inst getName]]} { dict incr counts hold }
  if {[string match SDF* $master]} { dict incr counts flops }
  if {[string match DLL* $master]} { dict incr counts latches }
  switch -glob $master {
    *_SL { dict incr counts slvt }
    *_L  { dict incr counts lvt }
    *_R  { dict incr counts rvt }
  }
}

# Write the summary
set summary $::env(REPORTS_DIR)/8_final_summary.rpt
set channel [open $summary w]
dict for {kind count} $counts {
  puts $channel [format "cells_%-7s %d" $kind $count]
}
puts $channel [format "slvt_share %.1f%%" [expr {100.0 * [dict get $counts slvt] / [dict get $counts total]}]]
puts $channel [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $channel [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $channel [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
puts $channel [format "drc_violations %d" $violations]
close $channel
report_design_area >> $summary

puts "Final: summary"
puts [exec cat $summary]
