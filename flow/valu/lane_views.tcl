# Lane tile views for the top

set corner $::env(VIEW_CORNER)
set views $::env(VALU_VIEWS)

# Load one corner and the placed tile
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(LANE_DB)
read_sdc $views/sdc/valu_lane_flow.sdc
source $::env(SET_RC_TCL)
estimate_parasitics -placement

# Write the timing model
puts "Tile views: timing model at $corner"
write_timing_model -library_name valu_lane_$corner -cell_name valu_lane $views/valu_lane_$corner.lib

# Write the abstract once
if {$corner eq "SS"} {
  puts "Tile views: abstract"
  write_abstract_lef -bloat_occupied_layers $views/valu_lane.lef
}
