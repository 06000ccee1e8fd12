# Top pictures

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(VALU_MACRO_LEF)] {
  read_lef $lef
}
set stage $::env(IMAGE_STAGE)
read_def $::env(VALU_RESULTS)/$stage.def
set reports $::env(VALU_REPORTS)

# Frame the die with a 2 um border
# The offscreen viewer has no window size, so the area is given.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [list [expr {[$die xMin] / double($dbu) - 2}] [expr {[$die yMin] / double($dbu) - 2}] \
  [expr {[$die xMax] / double($dbu) + 2}] [expr {[$die yMax] / double($dbu) + 2}]]

# Draw the layout with the power grid's upper straps hidden
gui::set_display_controls "Layers/M1" visible false
gui::set_display_controls "Layers/M2" visible false
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
save_image -area $area -width 1800 $reports/$stage.png

# Draw the congestion
# The estimate from pin spread (RUDY) is drawn as a heat map, and the global router's worst overflowing gcell edges in the spine report are labelled with their overflow in tracks.
gui::set_display_controls "Layers/*" visible false
gui::set_heatmap RUDY rebuild
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
set spine_report [open $reports/$::env(CONGESTION_STAGE)_spine.rpt r]
while {[gets $spine_report line] >= 0} {
  if {[lindex $line 0] ne "worst"} continue
  lassign $line - excess direction region x1 y1 x2 y2
  gui::add_label [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] "[string index $direction 0]$excess"
}
close $spine_report
save_image -area $area -width 1800 $reports/$::env(CONGESTION_STAGE)_congestion.png
exit
