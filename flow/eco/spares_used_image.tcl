# Picture of a metal-only ECO's spares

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

# Draw the cells alone: free spares in one colour, the used ones and the
# patch's nets in another
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
select -type Inst -name spare_* -highlight 0
set used 0
set channel [open $reports/eco_spares.rpt r]
while {[gets $channel line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  if {[lindex $fields 0] ne "used"} continue
  set inst [$block findInst [lindex $fields 2]]
  if {$inst eq "NULL"} { error "ECO image: no spare [lindex $fields 2]" }
  gui::highlight_inst [$inst getName] 1
  incr used
}
close $channel
foreach net [$block getNets] {
  if {[string match eco2_* [$net getName]]} { gui::highlight_net [$net getName] 1 }
}
puts "ECO image: $used used spares highlighted"
save_image -area $area -width 1800 $reports/eco_spares.png
exit
