# Lane tile views for the top

# Load one corner
# A session holds a single corner, because with several loaded every view gets the slow clock to output.
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set_thread_count $::env(NUM_CORES)
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}

# Read the final tile with its extracted wires
# The constraints are the layout's own, with scan_en timed, less the driving cells, which the model would count into every arc.
read_db $::env(RESULTS_DIR)/8_final.odb
set ::clock_tree_built 1
read_sdc $views/sdc/[file tail $::env(FLOW_SDC_FILE)]
read_spef $::env(RESULTS_DIR)/8_final.spef

# Write the timing model
puts "Views: timing model at $corner"
write_timing_model -library_name valu_lane_$corner -cell_name $::env(DESIGN_NAME) $views/$::env(DESIGN_NAME)_$corner.lib

# Write the abstract with the slow corner
if {$corner eq "SS"} {
  puts "Views: abstract"
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
