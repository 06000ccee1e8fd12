# Functional ECO 2 on a routed top, with new cells
#
# The gate patch goes in as new cells beside what they connect to. Start cells
# keep their place and size; repair on the extracted wires buffers nets and
# sizes the new cells only.

source flow/valu/load.tcl
source flow/eco/gate_patch.tcl
read_db $::env(ECO_START)
if {$::env(VALU_LAYOUT_SETTINGS) ne ""} { source $::env(VALU_LAYOUT_SETTINGS) }
set ::clock_tree_built 1
read_sdc $::env(VALU_FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
set_dont_use $::env(VALU_DONT_USE)
source flow/valu/routing_layers.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(VALU_REPORTS)
set prefix eco2

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  lsort $pins
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc report_slack {label} {
  puts [format "ECO: %s, setup %.1f ps at SS, hold %.1f ps at FF" $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

# Record the start
set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set before_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set before_nets [$net getName] [net_pins $net]
}

proc moved_start_cells {label} {
  set moved {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::before_cells $name]} continue
    if {[dict get $::before_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} { lappend moved $name }
  }
  puts "ECO: $label, [llength $moved] start cells moved or resized [lrange $moved 0 9]"
  return $moved
}

# Read the patch
gate_patch_read $::env(ECO_GATES)
remove_fillers
global_route -start_incremental

# Add the gates and move the register pins
set new_cells {}
foreach gate $eco_gates {
  lassign $gate name cell
  set master [$db findMaster ${cell}_ASAP7_75t_R]
  if {$master eq "NULL"} { error "ECO: no cell $cell" }
  set inst [odb::dbInst_create $block $master ${prefix}_gate_$name]
  gate_patch_connect $inst $gate $prefix
  lappend new_cells $inst
}
set old_nets [gate_patch_sinks $prefix]
puts "ECO: [llength $new_cells] gates added, register pins moved off [join $old_nets {, }]"

# Place the new cells among what they connect to
# Each starts at the mean of the start pins that its nets reach and moves to
# the mean of all its neighbours a few times over.
proc pin_point {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  center $inst
}
set moving [dict create]
foreach inst $new_cells { dict set moving [$inst getName] 1 }
proc neighbours {inst} {
  set points {}
  set movers {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} continue
      if {[dict exists $::moving [$other_inst getName]]} {
        lappend movers [$other_inst getName]
      } else {
        lappend points [pin_point $other]
      }
    }
  }
  list $points $movers
}
set links [dict create]
set anchor_x 0
set anchor_y 0
set anchors 0
foreach inst $new_cells {
  lassign [neighbours $inst] points movers
  dict set links [$inst getName] [list $points $movers]
  foreach point $points {
    incr anchor_x [lindex $point 0]
    incr anchor_y [lindex $point 1]
    incr anchors
  }
}
if {$anchors == 0} { error "ECO: the new cells reach no start cell" }
set middle [list [expr {$anchor_x / $anchors}] [expr {$anchor_y / $anchors}]]
set position [dict create]
foreach inst $new_cells { dict set position [$inst getName] $middle }
for {set round 0} {$round < 30} {incr round} {
  set next [dict create]
  foreach inst $new_cells {
    lassign [dict get $links [$inst getName]] points movers
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
      incr count
    }
    foreach mover $movers {
      lassign [dict get $position $mover] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    dict set next [$inst getName] [expr {$count ? [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]] : $middle}]
  }
  set position $next
}
foreach inst $new_cells {
  lassign [dict get $position [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Legalize the new cells, and leave every start cell where it is
proc lock_start_cells {} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::before_cells $name] && [lindex [dict get $::before_cells $name] 0] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}
proc legalize {} {
  set locked [lock_start_cells]
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
}
legalize
moved_start_cells "after legalizing"

# Route the changed nets
proc clear_changed_wires {} {
  set cleared 0
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set changed [expr {![dict exists $::before_nets $name] || [dict get $::before_nets $name] ne [net_pins $net]}]
    if {!$changed} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set old [expr {[dict exists $::before_cells [$inst getName]] ? [dict get $::before_cells [$inst getName]] : ""}]
        if {$old ne [list [[$inst getMaster] getName] [$inst getLocation]]} { set changed 1; break }
      }
    }
    if {$changed && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  return $cleared
}
proc route_changes {label} {
  global_route -end_incremental
  set cleared [clear_changed_wires]
  puts "ECO: $label, wires of $cleared nets taken off"
  set drc_report $::reports/eco_${label}_drc.rpt
  detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  set violations 0
  if {[file exists $drc_report]} {
    set violations [regexp -all {violation type} [exec cat $drc_report]]
  }
  puts "ECO: $label, $violations violations after detailed route"
  if {$violations > 0} { error "ECO: $violations routing violations, listed in $drc_report" }
}
route_changes patch

# Repair setup and hold on the extracted wires
# Start cells are kept from resizing, so that repair only buffers nets and
# sizes the new cells.
puts "ECO: extraction"
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VALU_RESULTS)/eco_patch.spef
foreach corner $layout_corners {
  read_spef -corner $corner $::env(VALU_RESULTS)/eco_patch.spef
}
report_slack "patch routed"
foreach sink $eco_sinks {
  set pin "[[gate_patch_inst [lindex $sink 0]] getName]/[lindex $sink 1]"
  report_checks -path_delay max -through [get_pins $pin] -format end
  report_checks -path_delay min -through [get_pins $pin] -format end
}
set kept {}
foreach inst [$block getInsts] {
  if {[dict exists $before_cells [$inst getName]]} { lappend kept $inst }
}
set_dont_touch [lmap inst $kept { sta::db_inst_to_sta $inst }]
global_route -start_incremental
set locked [lock_start_cells]
repair_design
repair_timing -setup -setup_margin $::env(VALU_ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(VALU_ECO_HOLD_MARGIN)
unset_dont_touch [lmap inst $kept { sta::db_inst_to_sta $inst }]
foreach inst $locked { $inst setPlacementStatus PLACED }
report_slack "after repair"
moved_start_cells "after timing repair"
legalize
moved_start_cells "after legalizing the repair"
route_changes repair
moved_start_cells "after routing"

# Fill the rows again
filler_placement $::env(VALU_FILL_CELLS)
global_connect
check_placement

# Record the new and changed cells
set added 0
set moved 0
set channel [open $reports/eco_cells.rpt w]
puts $channel "# Cells that the ECO added or changed, written by the ECO stage"
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master] || [string match DECAP* $master]} continue
  lassign [center $inst] x y
  if {![dict exists $before_cells $name]} {
    incr added
    puts $channel [format "added %s %s %.3f %.3f" $name $master [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  } elseif {[dict get $before_cells $name] ne [list $master [$inst getLocation]]} {
    incr moved
    puts $channel [format "changed %s %s %.3f %.3f" $name $master [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}
close $channel
puts "ECO: $added cells added, $moved start cells changed"
if {$moved} { error "ECO: $moved start cells moved or changed size" }

write_db $::env(VALU_RESULTS)/7_eco.odb
