# Tile picture

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
set stage $::env(IMAGE_STAGE)
read_def $::env(RESULTS_DIR)/$stage.def

# Hide the rails and cell labels, so that cells, straps and pins show
gui::set_display_controls "Layers/M1" visible false
gui::set_display_controls "Layers/M2" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false

# Save the die with a 1 um border
# The offscreen viewer has no window size, so the area must be given.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [list [expr {[$die xMin] / double($dbu) - 1}] [expr {[$die yMin] / double($dbu) - 1}] \
  [expr {[$die xMax] / double($dbu) + 1}] [expr {[$die yMax] / double($dbu) + 1}]]
save_image -area $area -width 1000 $::env(REPORTS_DIR)/$stage.png
exit
