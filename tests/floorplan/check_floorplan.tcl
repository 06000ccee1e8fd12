# Tile floorplan and scan check

set failures 0

proc result {ok what {detail ""}} {
  if {$ok} {
    puts "check: $what: ok"
  } else {
    puts "check: $what: FAILED $detail"
    incr ::failures
  }
}

# Read the layout
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
puts "check: reading $::env(CHECK_DEF)"

# Set the specification's targets
set utilization_target 58
set tile_width 66.528
set tile_height 51.84
set height_step 2.16
set width_step 0.432
set track_offset 0.012
set track_pitch 0.048
set top_layer M5
set chain_target 4

proc to_dbu {microns} { expr {round($microns * $::dbu)} }

# Check the flow settings
result [expr {[lsort -real $::env(TILE_UTILIZATION_BAND)] eq $::env(TILE_UTILIZATION_BAND) && abs([lindex $::env(TILE_UTILIZATION_BAND) 0] - $utilization_target) <= 1.0 && abs([lindex $::env(TILE_UTILIZATION_BAND) 1] - $utilization_target) <= 1.0}] "TILE_UTILIZATION_BAND lies within one point of $utilization_target%" "($::env(TILE_UTILIZATION_BAND))"
result [expr {$::env(MAX_ROUTING_LAYER) eq $top_layer}] "MAX_ROUTING_LAYER is $top_layer" "($::env(MAX_ROUTING_LAYER))"
result [expr {[to_dbu $::env(TILE_WIDTH)] == [to_dbu $tile_width]}] "TILE_WIDTH is $tile_width um" "($::env(TILE_WIDTH))"
result [expr {[to_dbu $::env(TILE_HEIGHT)] == [to_dbu $tile_height]}] "TILE_HEIGHT is $tile_height um" "($::env(TILE_HEIGHT))"

# Check the outline
set die [$block getDieArea]
set width [$die dx]
set height [$die dy]
puts [format "check: outline %.3f x %.3f um" [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
result [expr {[$die xMin] == 0 && [$die yMin] == 0}] "outline starts at the origin"
result [expr {$width == [to_dbu $tile_width]}] "width is $tile_width um"
result [expr {$height == [to_dbu $tile_height]}] "height is $tile_height um"
result [expr {$width % [to_dbu $width_step] == 0}] "width is a multiple of $width_step um"
result [expr {$height % [to_dbu $height_step] == 0}] "height is a multiple of $height_step um"

# Check the starting utilization from the floorplan stage
set figures {}
set channel [open $::env(CHECK_FLOORPLAN_REPORT)]
foreach line [split [read $channel] \n] {
  if {[llength $line] >= 2} { dict set figures [lindex $line 0] [lrange $line 1 end] }
}
close $channel
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
}
set reported [dict get $figures starting_utilization_pct]
set measured [expr {100.0 * [dict get $figures synth_area_um2] / $row_area}]
puts [format "check: starting utilization %.2f%% reported, %.2f%% over the rows of this layout" $reported $measured]
result [expr {abs($measured - $reported) < 0.05}] "the floorplan report belongs to this layout"
result [expr {abs($reported - $utilization_target) <= 1.0}] "starting utilization within one point of $utilization_target%"

# Get the one pin shape of a port as {layer x0 y0 x1 y1}
proc pin_shape {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} { return {} }
  set box [lindex $boxes 0]
  list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Check each west pin against its east twin
set twins 0
set east_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(bc_out_|scan_out)} $name]} { incr east_count }
  if {![regexp {^(bc_in_|scan_in)} $name]} continue
  set twin_name [string map {bc_in_ bc_out_ scan_in scan_out} $name]
  set twin [$block findBTerm $twin_name]
  set west [pin_shape $bterm]
  if {$twin eq "NULL" || ![llength $west]} {
    result 0 "$name has one pin and a twin"
    continue
  }
  set east [pin_shape $twin]
  lassign $west west_layer west_x0 west_y0 west_x1 west_y1
  lassign $east east_layer east_x0 east_y0 east_x1 east_y1
  if {$west_layer ne "M4" || $west_x0 != 0} {
    result 0 "$name on the west edge on M4" "($west)"
  } elseif {$east_layer ne "M4" || $east_x1 != [$die xMax]} {
    result 0 "$twin_name on the east edge on M4" "($east)"
  } elseif {$west_y0 + $west_y1 != $east_y0 + $east_y1} {
    result 0 "$twin_name at the offset of $name" \
      [format "(%.3f against %.3f um)" [expr {($west_y0 + $west_y1) / 2.0 / $dbu}] [expr {($east_y0 + $east_y1) / 2.0 / $dbu}]]
  } else {
    incr twins
  }
}
result [expr {$twins > 0 && $twins == $east_count}] "$twins west pins faced by their east twins on M4" "($east_count east pins)"

# Check the lane-edge pins
set lane_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(rf_rdata|res_data|core_clk$|core_rst_n$|scan_en$)} $name]} continue
  lassign [pin_shape $bterm] layer x0 y0 x1 y1
  if {$layer ne "M5" || $y0 != 0} {
    result 0 "$name on the south edge on M5" "([pin_shape $bterm])"
  } else {
    incr lane_pins
  }
}
result [expr {$lane_pins == 256 + 32 + 3}] "$lane_pins lane-edge pins on the south edge on M5"

# Check that every pin lies on a kit track
set off_track {}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        lappend off_track "[$bterm getName] on [$layer getName]"
        continue
      }
      if {[$layer getName] ni {M4 M5}} {
        lappend off_track "[$bterm getName] on [$layer getName]"
        continue
      }
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set center2 [expr {[$box yMin] + [$box yMax]}]
      } else {
        set center2 [expr {[$box xMin] + [$box xMax]}]
      }
      if {($center2 - 2 * [to_dbu $track_offset]) % (2 * [to_dbu $track_pitch]) != 0} {
        lappend off_track "[$bterm getName] off the [$layer getName] tracks"
      }
    }
  }
}
result [expr {![llength $off_track]}] "every pin on an M4 or M5 track" "([lrange $off_track 0 9])"

# Check the layers of straps, vias and wires
set high_shapes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getRoutingLevel] > $top_level} { lappend high_shapes "[$net getName] on [$layer getName]" }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend high_shapes "[$net getName] on [$layer getName]"
        break
      }
    }
  }
}
set supply_layers {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![llength [$net getSWires]]} {
    result 0 "supply net $name has straps"
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} { dict set supply_layers [[$box getTechLayer] getName] 1 }
    }
  }
}
puts "check: supply shapes on [lsort [dict keys $supply_layers]]"
result [expr {![llength $high_shapes]}] "no wire, strap or via above $top_layer" "([lrange [lsort -unique $high_shapes] 0 9])"
result [dict exists $supply_layers $top_layer] "supply straps on $top_layer"

# Trace a net through buffers and inverters to its scan loads
# Returns {instance pin inversions} for each scan input, latch input or scan output reached.
proc scan_loads {net} {
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inversions
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list [$bterm getName] port $inversions] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend found [list $inst SI $inversions]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend found [list $inst D $inversions]
      } elseif {[regexp {^(BUF|HB)} $master] || [regexp {^(CK)?INV} $master]} {
        set step [regexp {^(CK)?INV} $master]
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [list [$out getNet] [expr {$inversions + $step}]]
          }
        }
      }
    }
  }
  return $found
}

# Follow a clock pin back to the core_clk port through buffers and clock gates
proc on_core_clock {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "core_clk"} { return 1 }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq ""} { return 0 }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net "NULL"
      foreach candidate [$driver getITerms] {
        if {[$candidate isInputSignal]} { set net [$candidate getNet] }
      }
    } else {
      return 0
    }
  }
  return 0
}

# Check the scan flops
set scan_flops {}
set plain 0
set tied 0
set off_clock 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL)} $master]} { incr plain }
  if {![string match SDF* $master]} continue
  dict set scan_flops [$inst getName] 0
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL"} {
    incr tied
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} { incr tied }
  }
  if {![on_core_clock [$inst findITerm CLK]]} { incr off_clock }
}
puts "check: [dict size $scan_flops] scan flops"
result [expr {$plain == 0}] "no plain flop or latch" "($plain)"
result [expr {$tied == 0}] "no scan flop with a tied or open scan input" "($tied)"
result [expr {$off_clock == 0}] "every scan flop clocked from core_clk" "($off_clock not)"

# Follow each chain from its input
set lengths {}
for {set chain 0} {$chain < $chain_target} {incr chain} {
  set name "chain $chain"
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  if {$in_term eq "NULL" || [$in_term getNet] eq "NULL"} {
    result 0 "$name starts at scan_in\[$chain\]"
    continue
  }
  set loads [scan_loads [$in_term getNet]]
  set length 0
  set inversions 0
  set ending ""
  while {1} {
    if {[llength $loads] != 1} {
      set ending "a link with [llength $loads] scan loads after $length flops"
      break
    }
    lassign [lindex $loads 0] inst pin steps
    incr inversions $steps
    if {$pin eq "SI"} {
      set flop_name [$inst getName]
      if {![dict exists $scan_flops $flop_name] || [dict get $scan_flops $flop_name]} {
        set ending "$flop_name reached twice"
        break
      }
      dict set scan_flops $flop_name 1
      incr length
      incr inversions
      set loads [scan_loads [[$inst findITerm QN] getNet]]
    } elseif {$pin eq "D"} {
      if {![on_core_clock [$inst findITerm CLK]]} {
        set ending "lockup latch [$inst getName] not clocked from core_clk"
        break
      }
      set latch_out [$inst findITerm Q]
      set loads [scan_loads [$latch_out getNet]]
      if {[llength $loads] == 1 && [lindex $loads 0 0] eq "scan_out\[$chain\]"} {
        incr inversions [lindex $loads 0 2]
        set ending "latch"
      } else {
        set ending "lockup latch [$inst getName] not driving scan_out\[$chain\] alone"
      }
      break
    } else {
      set ending "$inst without a lockup latch"
      break
    }
  }
  set ok [expr {$ending eq "latch" && $length > 0}]
  result $ok "$name runs from scan_in\[$chain\] through $length flops and a lockup latch to scan_out\[$chain\]" "($ending)"
  if {$ok} {
    lappend lengths $length
    set polarity [expr {$inversions % 2 ? "the complement of scan_in\[$chain\]" : "scan_in\[$chain\] unchanged"}]
    puts "check: $name inverts $inversions times, so scan_out\[$chain\] gives $polarity"
  }
}

# Check chain balance and coverage
set unchained [llength [lmap {name seen} $scan_flops { if {$seen} continue; set name }]]
result [expr {$unchained == 0}] "every scan flop is in a chain" "($unchained left out)"
if {[llength $lengths] == $chain_target} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  result [expr {$spread <= 1}] "chain lengths $lengths differ by one flop at most"
} else {
  result 0 "$chain_target complete chains"
}

if {$failures} {
  puts "check: $failures FAILED"
  exit 1
}
puts "check: all passed"
exit 0
