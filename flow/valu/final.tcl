# Top final database, netlist and reports

source flow/valu/load.tcl
read_db $::env(VALU_RESULTS)/7_eco.odb
if {$::env(VALU_LAYOUT_SETTINGS) ne ""} { source $::env(VALU_LAYOUT_SETTINGS) }
set ::clock_tree_built 1
read_sdc $::env(VALU_FLOW_SDC)
set_propagated_clock [all_clocks]
set results $::env(VALU_RESULTS)
set reports $::env(VALU_REPORTS)

# Check the routed top
puts "Final: checks"
check_placement
set opens [check_wiring]
if {$opens > 0} { error "$opens wiring faults in the routed top" }
set drc_report $reports/8_final_drc.rpt
drt::check_drc -output_file $drc_report
set violations [regexp -all {violation type} [exec cat $drc_report]]
puts "Final: $violations routing rule violations"
source flow/valu/check_m7.tcl

# Write the database, the layout and the netlist
# The netlist leaves out the tap, fill and decap cells, which have no logic.
write_db $results/8_final.odb
write_def $results/8_final.def
write_verilog -remove_cells {TAPCELL_* FILLER* DECAP*} $results/8_final.v

# Extract the wires and time them at both corners
puts "Final: extraction"
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/8_final.spef
foreach corner $layout_corners {
  read_spef -corner $corner $results/8_final.spef
}

# Report the clock arrivals and timing
set stage 8_final
source flow/valu/clock_report.tcl
source flow/valu/report.tcl
