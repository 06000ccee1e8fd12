# ECO pictures

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(VALU_MACRO_LEF)] {
  read_lef $lef
}
read_def $::env(VALU_RESULTS)/8_final.def
set reports $::env(VALU_REPORTS)

# Frame the die with a 2 um border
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
save_image -area $area -width 1800 $reports/8_final.png

# Highlight the cells that the ECO added
# The wires are hidden, so the new cells show against the start cells.
gui::set_display_controls "Layers/*" visible false
set added 0
set channel [open $reports/eco_cells.rpt r]
while {[gets $channel line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  if {[lindex $fields 0] ne "added"} continue
  set inst [$block findInst [lindex $fields 1]]
  if {$inst eq "NULL"} { error "ECO image: no cell [lindex $fields 1]" }
  gui::highlight_inst [$inst getName] 0
  incr added
}
close $channel
puts "ECO image: $added added cells highlighted"
save_image -area $area -width 1800 $reports/eco_cells.png
exit
