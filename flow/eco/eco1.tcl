# Functional ECO on the released routed top

source flow/valu/load.tcl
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
set prefix eco1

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

# Count the start cells that moved or changed size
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
set patch [dict create]
source $::env(ECO_PATCH)
set released_names [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set released_names [lindex [split $name \$] 0] $inst
}
proc find_register {key} {
  if {[dict exists $::released_names $key]} { return [dict get $::released_names $key] }
  if {[dict exists $::added_insts $key]} { return [dict get $::added_insts $key] }
  error "ECO: no register or macro $key in the layout"
}

# Remove the fillers, which the new cells need room from
remove_fillers
global_route -start_incremental

# Add the new registers as scan flops
# Each takes the scan twin of its synthesized flop. Clock, scan enable and scan
# input are joined once the flop has a place.
set added_insts [dict create]
set new_cells {}
dict for {name register} [dict get $patch added_registers] {
  set master [dict get $register master]
  if {![regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_(\w+)$} $master -> edge drive vt]} { error "ECO: no scan twin for $master" }
  set inst [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt] $name]
  dict set added_insts [dict get $register key] $inst
  lappend new_cells $inst
}
puts "ECO: [dict size $added_insts] registers added"

# Map the patched netlist's nets into the layout
# Registers, macros and input ports keep their nets. An input port that feeds
# a single buffer is taken behind it.
set net_map [dict create]
set tie_nets [dict create]
proc layout_net {patched_net} {
  if {[dict exists $::net_map $patched_net]} { return [dict get $::net_map $patched_net] }
  set source [dict get $::patch nets $patched_net]
  switch [lindex $source 0] {
    gate {
      set net [odb::dbNet_create $::block "${::prefix}_net[dict size $::net_map]"]
    }
    leaf {
      lassign $source kind key pin
      set iterm [[find_register $key] findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "${::prefix}_net[dict size $::net_map]"]
        $iterm connect $net
      }
    }
    port {
      set net [[$::block findBTerm [lindex $source 1]] getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
    }
    const {
      set level [lindex $source 1]
      if {![dict exists $::tie_nets $level]} {
        set tie [odb::dbInst_create $::block [$::db findMaster TIE${level}x1_ASAP7_75t_R] "${::prefix}_tie_$level"]
        lappend ::new_cells $tie
        set tie_net [odb::dbNet_create $::block "${::prefix}_tie_$level"]
        [$tie findITerm [expr {$level eq "HI" ? "H" : "L"}]] connect $tie_net
        dict set ::tie_nets $level $tie_net
      }
      set net [dict get $::tie_nets $level]
    }
    default { error "ECO: net $patched_net has no source ($source)" }
  }
  dict set ::net_map $patched_net $net
  return $net
}

# Copy the gates of the changed cones
set gate_count 0
dict for {name gate} [dict get $patch gates] {
  set master [$db findMaster [dict get $gate master]]
  if {$master eq "NULL"} { error "ECO: no master [dict get $gate master]" }
  set inst [odb::dbInst_create $block $master "${prefix}_cell$gate_count"]
  incr gate_count
  lappend new_cells $inst
  dict for {pin patched_net} [dict get $gate pins] {
    [$inst findITerm $pin] connect [layout_net $patched_net]
  }
}

# Join the new registers' data pins
dict for {name register} [dict get $patch added_registers] {
  set inst [dict get $added_insts [dict get $register key]]
  dict for {pin patched_net} [dict get $register pins] {
    if {$pin in {CLK}} continue
    [$inst findITerm $pin] connect [layout_net $patched_net]
  }
}

# Move each changed register's data pin to its new cone
set old_nets {}
foreach sink [dict get $patch changed] {
  lassign $sink key pin patched_net
  if {$key eq "port"} { error "ECO: output port $pin changed, which this script does not handle" }
  set inst [find_register $key]
  if {[dict exists $added_insts $key]} continue
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend old_nets [$old getName]
  }
  $iterm connect [layout_net $patched_net]
}
puts "ECO: $gate_count gates copied, [llength $old_nets] register inputs moved to them"

# Hang the new loads of a start net behind a buffer of their own
# A start net that takes more than two new loads, or that repair had already
# buffered, would otherwise slow its start paths (a reset synchronizer output
# took 16 fF and a 227 ps slope).
set isolated 0
set new_names [dict create]
foreach inst $new_cells { dict set new_names [$inst getName] 1 }
dict for {patched_net net} $net_map {
  if {[lindex [dict get $patch nets $patched_net] 0] ne "leaf" && [lindex [dict get $patch nets $patched_net] 0] ne "port"} continue
  if {[lindex [dict get $patch nets $patched_net] 0] eq "leaf" && [dict exists $added_insts [lindex [dict get $patch nets $patched_net] 1]]} continue
  set new_loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [dict exists $new_names [[$iterm getInst] getName]]} { lappend new_loads $iterm }
  }
  set buffered_before 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![dict exists $new_names [[$iterm getInst] getName]] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} { set buffered_before 1 }
  }
  if {[llength $new_loads] <= 2 && !$buffered_before} continue
  set buffer [odb::dbInst_create $block [$db findMaster BUFx4f_ASAP7_75t_R] "${prefix}_isolation$isolated"]
  set buffered [odb::dbNet_create $block "${prefix}_isolated$isolated"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  foreach iterm $new_loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  lappend new_cells $buffer
  incr isolated
}
puts "ECO: $isolated start nets give their new loads a buffer"

# Sweep the gates that now drive nothing
# Only the old cones are walked, so every other cell that drives nothing stays.
set removed {}
set work $old_nets
while {[llength $work]} {
  set net [$block findNet [lindex $work end]]
  set work [lrange $work 0 end-1]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} continue
  foreach driver $drivers {
    set master [$driver getMaster]
    if {[$master isBlock] || [string match SDF* [$master getName]] || [string match DFF* [$master getName]] || [string match ICG* [$master getName]]} continue
    set busy 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} { set busy 1 }
    }
    if {$busy} continue
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend work [[$iterm getNet] getName] }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
}
puts "ECO: [llength $removed] dead cells swept"

# Place the new cells among what they connect to
# Each new cell starts at the mean of the start cells, macros and ports that
# it reaches through its nets, and moves to the mean of all its neighbours a
# few times over, so that cones settle between their registers.
proc pin_point {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  center $inst
}
set fixed_points [dict create]
set moving [dict create]
foreach inst $new_cells { dict set moving [$inst getName] 1 }
set position [dict create]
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
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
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

# Spread and legalize the new cells, and leave every start cell where it is
# The placer starts from the mean positions above and spreads the new cells
# into the free sites around them, which kept the copied counter's carry chain
# shorter than legalizing the pile directly did.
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
set locked [lock_start_cells]
global_placement -skip_initial_place -density $::env(VALU_ECO_DENSITY) -skip_io
moved_start_cells "after the spread"
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
moved_start_cells "after legalizing"

# Clock the new flops from the nearest leaf of their own clock
# The candidates are start flops that synthesis clocked from the same port,
# so the new flops join a balanced branch of the tree.
set leaf_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [dict exists $added_insts [lindex [split [$inst getName] \$] 0]]} continue
  lappend leaf_flops $inst
}
set clock_loads [dict create]
dict for {name register} [dict get $patch added_registers] {
  set inst [dict get $added_insts [dict get $register key]]
  set clock_port [dict get $register clock_port]
  lassign [center $inst] x y
  set best ""
  set best_distance 0
  foreach other $leaf_flops {
    if {![dict exists $patch clock_of [lindex [split [$other getName] \$] 0]]} continue
    if {[dict get $patch clock_of [lindex [split [$other getName] \$] 0]] ne $clock_port} continue
    lassign [center $other] other_x other_y
    set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "ECO: no start flop on $clock_port near [$inst getName]" }
  set clock_net [[$best findITerm CLK] getNet]
  [$inst findITerm CLK] connect $clock_net
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  dict lappend clock_loads [$clock_net getName] [$inst getName]
}
dict for {net names} $clock_loads {
  puts "ECO: clock leaf $net takes [llength $names] new flops"
}

# Splice the new flops into the nearest scan link of a top chain
# The new flops are walked west to east, and go between a start flop and the
# flop that followed it, both clocked from the same port.
set ordered [lsort -integer -index 1 [lmap inst [dict values $added_insts] { list $inst [lindex [center $inst] 0] [lindex [center $inst] 1] }]]
set first [lindex $ordered 0 0]
lassign [center $first] first_x first_y
set best ""
set best_distance 0
foreach flop $leaf_flops {
  set key [lindex [split [$flop getName] \$] 0]
  if {![dict exists $patch clock_of $key] || [dict get $patch clock_of $key] ne [dict get $patch added_registers [lindex [dict keys [dict get $patch added_registers]] 0] clock_port]} continue
  set output [[$flop findITerm QN] getNet]
  if {$output eq "NULL"} continue
  set next ""
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} { set next [$iterm getInst] }
  }
  if {$next eq ""} continue
  lassign [center $flop] x y
  set distance [expr {abs($x - $first_x) + abs($y - $first_y)}]
  if {$best eq "" || $distance < $best_distance} {
    set best [list $flop $next]
    set best_distance $distance
  }
}
if {$best eq ""} { error "ECO: no scan link to splice into" }
lassign $best chain_from chain_to
set previous_net [[$chain_from findITerm QN] getNet]
foreach item $ordered {
  set flop [lindex $item 0]
  [$flop findITerm SI] connect $previous_net
  set output [$flop findITerm QN]
  set previous_net [$output getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $block "[$flop getName]_qn"]
    $output connect $previous_net
  }
}
set scan_in [$chain_to findITerm SI]
$scan_in disconnect
$scan_in connect $previous_net
puts "ECO: [llength $ordered] flops spliced between [$chain_from getName] and [$chain_to getName]"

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
set kept {}
foreach inst [$block getInsts] {
  if {[dict exists $before_cells [$inst getName]]} { lappend kept $inst }
}
set_dont_touch [lmap inst $kept { sta::db_inst_to_sta $inst }]
global_route -start_incremental
set locked [lock_start_cells]
repair_design
moved_start_cells "after design repair"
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

# Record where the new cells went
set after_cells [dict create]
foreach inst [$block getInsts] {
  dict set after_cells [$inst getName] 1
}
set added 0
set moved 0
set channel [open $reports/eco_cells.rpt w]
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
foreach name $removed {
  puts $channel "removed $name"
}
close $channel
puts "ECO: $added cells added, $moved start cells changed, [llength $removed] removed"

# Report the top chains, walked back from each scan output
# Buffers and inverters on a scan link are passed through. The report keeps the
# released format, with the wire counted between flops.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
set channel [open $reports/4_place_scan.rpt w]
foreach chain {9 8 10 11} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set flops 0
  set wire 0
  set previous ""
  set clocks {}
  while {1} {
    if {[llength [$net getBTerms]] && [string match scan_in* [[lindex [$net getBTerms] 0] getName]]} break
    set driver [driver_of $net]
    if {$driver eq ""} { error "ECO: scan chain $chain breaks at net [$net getName]" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      incr flops
      lassign [center $inst] x y
      if {$previous ne ""} { incr wire [expr {abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}] }
      set previous [list $x $y]
      set net [[$inst findITerm SI] getNet]
    } elseif {[string match BUF* $master] || [string match HB* $master] || [string match INV* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "ECO: scan chain $chain passes through $master [$inst getName]"
    }
  }
  set clock [expr {$chain == 11 ? "fab_clk" : "core_clk"}]
  set line [format "chain %d clock %s flops %d wire_um %.0f" $chain $clock $flops [expr {double($wire) / $dbu}]]
  puts $channel $line
  puts "ECO: $line"
}
close $channel

write_db $::env(VALU_RESULTS)/7_eco.odb
