# Top picture of the spare cells

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(VALU_MACRO_LEF)] {
  read_lef $lef
}
read_def $::env(VALU_RESULTS)/8_final.def

# Frame the die with a 2 um border
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [list [expr {[$die xMin] / double($dbu) - 2}] [expr {[$die yMin] / double($dbu) - 2}] \
  [expr {[$die xMax] / double($dbu) + 2}] [expr {[$die yMax] / double($dbu) + 2}]]

# Draw the cells alone, with the spares highlighted
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
select -type Inst -name spare_* -highlight 0
save_image -area $area -width 1800 $::env(VALU_REPORTS)/8_final_spares.png
exit
