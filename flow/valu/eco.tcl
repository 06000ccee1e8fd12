# Top timing ECO on the routed database
# Hold at FF on the port paths into the load buffer moved by up to 36 ps
# between the global-route estimate and the extracted wires, because the
# gated branches of the clock tree run long wires that the estimate reads
# short. So the last hold repair runs here, on the extracted wires of the
# routed top, and only the new and changed cells and their nets are placed
# and routed again.

source flow/valu/load.tcl
read_db $::env(VALU_RESULTS)/7_route.odb
if {$::env(VALU_LAYOUT_SETTINGS) ne ""} { source $::env(VALU_LAYOUT_SETTINGS) }
set ::clock_tree_built 1
read_sdc $::env(VALU_FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
set_dont_use $::env(VALU_DONT_USE)
source flow/valu/routing_layers.tcl
set block [ord::get_db_block]

# Time the routed wires
puts "ECO: extraction"
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VALU_RESULTS)/7_eco_before.spef
foreach corner $layout_corners {
  read_spef -corner $corner $::env(VALU_RESULTS)/7_eco_before.spef
}
puts [format "ECO: before repair, setup %.1f ps at SS, hold %.1f ps at FF" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

# Record the cells and the pins of every net
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  lsort $pins
}
set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set before_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set before_nets [$net getName] [net_pins $net]
}

# Repair hold on the extracted wires
puts "ECO: hold repair"
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $::env(VALU_ECO_HOLD_MARGIN)

# Repair setup on the same wires, and then slew and load, where a setup margin is set
# Sign-off picks the port budgets' reference register from its own extraction, and on the grade's top it read a load port path 5 ps worse than the flow's final stage did. One hold buffer of that top also took a 378 ps slope from a NAND2 far away.
if {$::env(VALU_ECO_SETUP_MARGIN) ne ""} {
  puts "ECO: setup repair"
  repair_timing -setup -setup_margin $::env(VALU_ECO_SETUP_MARGIN)
  puts "ECO: slew and load repair"
  repair_design
}
puts [format "ECO: after repair, setup %.1f ps at SS, hold %.1f ps at FF" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

# Place the new and resized cells, and leave the others where they are
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name] && [lindex [dict get $before_cells $name] 0] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
global_route -end_incremental

# Take the wires off every net whose pins changed or moved
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set changed [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set old [expr {[dict exists $before_cells [$inst getName]] ? [dict get $before_cells [$inst getName]] : ""}]
      if {$old ne [list [[$inst getMaster] getName] [$inst getLocation]]} { set changed 1; break }
    }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before_cells [$inst getName]]} { incr added }
}
puts "ECO: $added cells added, wires of $cleared more nets taken off"

# Route the changed nets, then fill the rows again
puts "ECO: detailed route"
set drc_report $::env(VALU_REPORTS)/7_eco_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
filler_placement $::env(VALU_FILL_CELLS)
global_connect
check_placement
set violations 0
if {[file exists $drc_report]} {
  set violations [regexp -all {violation type} [exec cat $drc_report]]
}
puts "ECO: $violations violations after detailed route"
if {$violations > 0} { error "ECO: $violations routing violations, listed in $drc_report" }

write_db $::env(VALU_RESULTS)/7_eco.odb
write_def $::env(VALU_RESULTS)/7_eco.def
