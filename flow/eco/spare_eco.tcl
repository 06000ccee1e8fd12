# Metal-only ECO on a routed top with spare cells
#
# Each gate of the patch takes a free spare of its cell, the nearest to the
# pins that it connects. No cell is added, moved or resized: the spare's inputs
# leave their cluster's tie net for the patch's nets, its output drives the
# patch net, and only the changed nets are routed again.

source flow/valu/load.tcl
source flow/eco/gate_patch.tcl
read_db $::env(ECO_START)
if {$::env(VALU_LAYOUT_SETTINGS) ne ""} { source $::env(VALU_LAYOUT_SETTINGS) }
set ::clock_tree_built 1
read_sdc $::env(VALU_FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
source flow/valu/routing_layers.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(VALU_REPORTS)
set prefix eco2

proc um {value} { format %.1f [expr {double($value) / $::dbu}] }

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
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set before_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set before_nets [$net getName] [net_pins $net]
}

# Find the free spare gates
# A free spare gate has every input on its cluster's tie net and its output on
# no net.
set free [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\w+)_\d+$} [$inst getName] -> cluster]} continue
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} continue
  set tied 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL" || [$net getName] ne "spare_${cluster}_low"} { set tied 0 }
    } elseif {$net ne "NULL"} {
      set tied 0
    }
  }
  if {$tied} { dict lappend free $master $inst }
}
dict for {master insts} $free {
  puts "ECO: [llength $insts] free spares of $master"
}

# Read the patch
gate_patch_read $::env(ECO_GATES)

# Choose a spare for each gate
# Gates are taken in order of their depth from the source registers. Each
# takes the free spare of its cell that is nearest, summed over the spares or
# registers that drive its inputs and a target on the line from the source
# registers to the registers that the patch feeds, as far along it as the
# gate's depth goes. The cone then runs down that line in short hops, and no
# gate pulls its wires back across the block.
proc gate_inputs {gate} {
  lmap {pin net} [lindex $gate 2] { set net }
}
set gate_names [lmap gate $eco_gates { lindex $gate 0 }]
set driver_gate [dict create]
foreach gate $eco_gates { dict set driver_gate [lindex $gate 3] [lindex $gate 0] }
set depth [dict create]
set pending $eco_gates
while {[llength $pending]} {
  set left {}
  foreach gate $pending {
    set level 1
    set ready 1
    foreach net [gate_inputs $gate] {
      if {![dict exists $driver_gate $net]} continue
      set other [dict get $driver_gate $net]
      if {![dict exists $depth $other]} { set ready 0; break }
      set level [expr {max($level, [dict get $depth $other] + 1)}]
    }
    if {$ready} { dict set depth [lindex $gate 0] $level } else { lappend left $gate }
  }
  if {[llength $left] == [llength $pending]} { error "ECO: the gate patch has a loop" }
  set pending $left
}
set deepest [tcl::mathfunc::max {*}[dict values $depth]]

# The line's ends: the source registers' mean and the sinks' mean
proc mean {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points { incr sum_x [lindex $point 0]; incr sum_y [lindex $point 1] }
  list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}
set net_points [dict create]
set registers {}
set registers_of [dict create]
dict for {net layout_net} $gate_patch_nets {
  foreach iterm [$layout_net getITerms] {
    if {[$iterm isOutputSignal]} { dict set net_points $net [center [$iterm getInst]] }
  }
  if {![dict exists $net_points $net]} { error "ECO: source net $net has no driver" }
  lappend registers [dict get $net_points $net]
  dict set registers_of $net [dict get $net_points $net]
}
set sinks {}
set sink_points [dict create]
foreach sink $eco_sinks {
  lassign $sink key pin net
  set point [center [gate_patch_inst $key]]
  lappend sinks $point
  dict lappend sink_points $net $point
}
lassign [mean $registers] start_x start_y
lassign [mean $sinks] end_x end_y

# Other spares that give a gate's function
# A spare input that the gate does not use stays on its cluster's tie net, so
# an OAI22 with A2 and B2 low is a NAND2, and a NOR2 with B low an inverter.
# Each cluster has one NAND2, so a cone of several levels would otherwise run
# out of them near its line.
set forms [dict create \
  NAND2x1 {{NAND2x1 {A A B B}} {OAI22x1 {A A1 B B1}}} \
  NOR2x1  {{NOR2x1 {A A B B}}} \
  INVx2   {{INVx2 {A A}} {NOR2x1 {A A}}} \
  AO22x1  {{AO22x1 {A1 A1 A2 A2 B1 B1 B2 B2}}} \
  OAI22x1 {{OAI22x1 {A1 A1 A2 A2 B1 B1 B2 B2}}}]

set order [lsort -integer -index 1 [lmap gate $eco_gates { list $gate [dict get $depth [lindex $gate 0]] }]]
set chosen [dict create]
foreach item $order {
  lassign $item gate level
  lassign $gate name cell pins output
  if {![dict exists $forms $cell]} { error "ECO: no spare form for cell $cell of gate $name" }
  set fraction [expr {double($level) / $deepest}]
  set targets [list [list [expr {round($start_x + ($end_x - $start_x) * $fraction)}] [expr {round($start_y + ($end_y - $start_y) * $fraction)}]]]
  foreach net [gate_inputs $gate] {
    if {[dict exists $net_points $net]} { lappend targets [dict get $net_points $net] }
  }
  if {[dict exists $sink_points $output]} { lappend targets {*}[dict get $sink_points $output] }
  set best ""
  set best_cost 0
  foreach form [dict get $forms $cell] {
    lassign $form spare_cell pin_map
    set master ${spare_cell}_ASAP7_75t_R
    if {![dict exists $free $master]} continue
    foreach inst [dict get $free $master] {
      lassign [center $inst] spare_x spare_y
      set cost 0
      foreach target $targets {
        incr cost [expr {abs($spare_x - [lindex $target 0]) + abs($spare_y - [lindex $target 1])}]
      }
      if {$best eq "" || $cost < $best_cost} {
        set best $inst
        set best_cost $cost
        set best_map $pin_map
        set best_master $master
      }
    }
  }
  if {$best eq ""} { error "ECO: no free spare for gate $name ($cell)" }
  dict set free $best_master [lsearch -all -inline -not -exact [dict get $free $best_master] $best]
  dict set net_points $output [center $best]
  set mapped {}
  foreach {pin net} $pins { lappend mapped [dict get $best_map $pin] $net }
  dict set chosen $name [list $best $level [list $name $cell $mapped $output]]
}

# Improve the choice by moving gates to other free spares
# The greedy choice leaves some gates far from their neighbours once the
# nearest spares of their cell are taken. Each pass moves a gate to another
# free spare, or swaps the spares of two gates, wherever that shortens the
# patch's wires, counted as the half perimeter of each net's pins; it stops
# when no move helps.
set net_pins_of [dict create]
foreach gate $eco_gates {
  lassign $gate name cell pins output
  dict lappend net_pins_of $output [list gate $name]
  foreach net [gate_inputs $gate] { dict lappend net_pins_of $net [list gate $name] }
}
dict for {net layout_net} $gate_patch_nets {
  if {[dict exists $registers_of $net]} { dict lappend net_pins_of $net [list point [dict get $registers_of $net]] }
}
dict for {net points} $sink_points {
  foreach point $points { dict lappend net_pins_of $net [list point $point] }
}
set spare_point [dict create]
proc pin_xy {pin} {
  if {[lindex $pin 0] eq "point"} { return [lindex $pin 1] }
  dict get $::spare_point [lindex [dict get $::chosen [lindex $pin 1]] 0]
}
proc net_length {net} {
  set xs {}
  set ys {}
  foreach pin [dict get $::net_pins_of $net] {
    lassign [pin_xy $pin] x y
    lappend xs $x
    lappend ys $y
  }
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}
proc gate_length {names} {
  set nets {}
  foreach name $names {
    set gate [lindex $::eco_gates [lsearch -exact $::gate_names $name]]
    lappend nets [lindex $gate 3] {*}[gate_inputs $gate]
  }
  set total 0
  foreach net [lsort -unique $nets] { incr total [net_length $net] }
  return $total
}
proc form_map {cell master} {
  foreach form [dict get $::forms $cell] {
    if {"[lindex $form 0]_ASAP7_75t_R" eq $master} { return [lindex $form 1] }
  }
  return ""
}
proc assign {name inst} {
  set gate [lindex $::eco_gates [lsearch -exact $::gate_names $name]]
  lassign $gate gate_name cell pins output
  set pin_map [form_map $cell [[$inst getMaster] getName]]
  set mapped {}
  foreach {pin net} $pins { lappend mapped [dict get $pin_map $pin] $net }
  dict set ::chosen $name [list $inst [lindex [dict get $::chosen $name] 1] [list $name $cell $mapped $output]]
}
dict for {master insts} $free {
  foreach inst $insts { dict set spare_point $inst [center $inst] }
}
dict for {name choice} $chosen {
  dict set spare_point [lindex $choice 0] [center [lindex $choice 0]]
}
set before_length 0
foreach net [dict keys $net_pins_of] { incr before_length [net_length $net] }
for {set pass 0} {$pass < 50} {incr pass} {
  set moves 0
  foreach name $gate_names {
    set gate [lindex $eco_gates [lsearch -exact $gate_names $name]]
    set cell [lindex $gate 1]
    set current [lindex [dict get $chosen $name] 0]
    set length [gate_length [list $name]]
    set best ""
    foreach form [dict get $forms $cell] {
      set master "[lindex $form 0]_ASAP7_75t_R"
      if {![dict exists $free $master]} continue
      foreach inst [dict get $free $master] {
        assign $name $inst
        set trial [gate_length [list $name]]
        if {$trial < $length} {
          set length $trial
          set best $inst
        }
      }
    }
    if {$best ne ""} {
      set old_master [[$current getMaster] getName]
      set new_master [[$best getMaster] getName]
      dict set free $new_master [lsearch -all -inline -not -exact [dict get $free $new_master] $best]
      dict lappend free $old_master $current
      assign $name $best
      incr moves
    } else {
      assign $name $current
    }
  }
  foreach first $gate_names {
    foreach second $gate_names {
      if {[string compare $first $second] >= 0} continue
      set first_inst [lindex [dict get $chosen $first] 0]
      set second_inst [lindex [dict get $chosen $second] 0]
      set first_cell [lindex [lindex $eco_gates [lsearch -exact $gate_names $first]] 1]
      set second_cell [lindex [lindex $eco_gates [lsearch -exact $gate_names $second]] 1]
      if {[form_map $first_cell [[$second_inst getMaster] getName]] eq "" || [form_map $second_cell [[$first_inst getMaster] getName]] eq ""} continue
      set length [gate_length [list $first $second]]
      assign $first $second_inst
      assign $second $first_inst
      if {[gate_length [list $first $second]] < $length} {
        incr moves
      } else {
        assign $first $first_inst
        assign $second $second_inst
      }
    }
  }
  if {!$moves} break
}
set after_length 0
foreach net [dict keys $net_pins_of] { incr after_length [net_length $net] }
puts "ECO: patch wires [um $before_length] um at the first choice, [um $after_length] um after $pass passes of moves"

# Join the spares to the patch's nets
global_route -start_incremental
set used {}
foreach gate $eco_gates {
  lassign [dict get $chosen [lindex $gate 0]] inst level mapped
  $inst setDoNotTouch 0
  gate_patch_connect $inst $mapped $prefix
  $inst setDoNotTouch 1
  lappend used $inst
}
set old_nets [gate_patch_sinks $prefix]
puts "ECO: [llength $used] spares used, register pins moved off [join $old_nets {, }]"

# Route the changed nets
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $before_nets $name] && [dict get $before_nets $name] eq [net_pins $net]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
global_route -end_incremental
puts "ECO: wires of $cleared nets taken off"
set drc_report $reports/eco_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set violations 0
if {[file exists $drc_report]} {
  set violations [regexp -all {violation type} [exec cat $drc_report]]
}
puts "ECO: $violations violations after detailed route"
if {$violations > 0} { error "ECO: $violations routing violations, listed in $drc_report" }

# Check that no cell was added, moved or resized
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name] || [dict get $before_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr changed
    puts "ECO: cell $name added or changed"
  }
}
if {$changed || [llength [$block getInsts]] != [dict size $before_cells]} { error "ECO: $changed cells added or changed, [expr {[dict size $before_cells] - [llength [$block getInsts]]}] removed" }

# Time the changed paths on the extracted wires
puts "ECO: extraction"
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VALU_RESULTS)/eco_patch.spef
foreach corner $layout_corners {
  read_spef -corner $corner $::env(VALU_RESULTS)/eco_patch.spef
}
report_slack "patch routed"
foreach sink $eco_sinks {
  set pin "[[gate_patch_inst [lindex $sink 0]] getName]/[lindex $sink 1]"
  report_checks -path_delay max -through [get_pins $pin] -format full_clock_expanded -fields {slew cap fanout}
  report_checks -path_delay min -through [get_pins $pin] -format full_clock_expanded
}

# Record the spares used
set channel [open $reports/eco_spares.rpt w]
puts $channel "# Spares that the metal-only ECO used, written by the ECO stage: gate, spare, cell, x and y in um, depth from the source registers"
foreach gate $eco_gates {
  set name [lindex $gate 0]
  lassign [dict get $chosen $name] inst level mapped
  lassign [center $inst] x y
  puts $channel [format "used %s %s %s %s %s %d" $name [$inst getName] [[$inst getMaster] getName] [um $x] [um $y] $level]
}
close $channel
puts "ECO: [llength $used] spares used, no cell added, moved or resized"

write_db $::env(VALU_RESULTS)/7_eco.odb
