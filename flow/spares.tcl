# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set record_file $::env(SPARE_RECORD)
# Aim inside the reach, since legalization and repair still move cells and add new ones
set limit [expr {round($::env(SPARE_REACH) * $dbu)}]
set reach [expr {round(($::env(SPARE_REACH) - $::env(SPARE_PLACE_MARGIN)) * $dbu)}]
set grid_reach [expr {round($::env(SPARE_GRID_REACH) * $dbu)}]

proc um {value} { format %.3f [expr {double($value) / $::dbu}] }

# Find the cluster's cells
set gate_masters {}
foreach name $::env(SPARE_GATES) {
  set master [$db findMaster $name]
  if {$master eq "NULL"} { error "Spares: no cell $name" }
  lappend gate_masters $master
}
set flop_master [$db findMaster $::env(SPARE_FLOP)]
set tie_master [$db findMaster $::env(SPARE_TIE)]
if {$flop_master eq "NULL" || $tie_master eq "NULL"} { error "Spares: no cell $::env(SPARE_FLOP) or $::env(SPARE_TIE)" }
set tie_pin ""
foreach mterm [$tie_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} { set tie_pin [$mterm getName] }
}
set cluster_masters [concat [list $tie_master] $gate_masters [lrepeat $::env(SPARE_FLOPS) $flop_master]]

# Find the nets that the spare flops join
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "Spares: no scan_en net" }
set clock_nets [dict create]
foreach clock {core_clk fab_clk} {
  set port [$block findBTerm $clock]
  if {$port ne "NULL"} { dict set clock_nets $clock [$port getNet] }
}

# Collect the rows and the cells that stay where they are
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] $row]
}
set rows [lsort -integer -index 0 $rows]
set row_height [expr {[lindex $rows 0 1] - [lindex $rows 0 0]}]
set fixed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Keep clusters off the SRAMs' pin edges
# Each SRAM's pins lie along one edge. A band as deep as the keep-out setting runs along that edge and past both of its ends.
set keep_out {}
set depth [expr {round($::env(SPARE_PIN_EDGE_KEEP_OUT) * $dbu)}]
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fakeram* [$master getName]]} continue
  lappend srams $inst
  set box [$inst getBBox]
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {$count == 0} continue
  set offset_x [expr {double($sum_x) / $count - ([$box xMin] + [$box xMax]) / 2.0}]
  set offset_y [expr {double($sum_y) / $count - ([$box yMin] + [$box yMax]) / 2.0}]
  if {abs($offset_x) / [$box dx] >= abs($offset_y) / [$box dy]} {
    set x0 [expr {$offset_x > 0 ? [$box xMax] : [$box xMin] - $depth}]
    lappend keep_out [list $x0 [expr {[$box yMin] - $depth}] [expr {$x0 + $depth}] [expr {[$box yMax] + $depth}] [$inst getName]]
  } else {
    set y0 [expr {$offset_y > 0 ? [$box yMax] : [$box yMin] - $depth}]
    lappend keep_out [list [expr {[$box xMin] - $depth}] $y0 [expr {[$box xMax] + $depth}] [expr {$y0 + $depth}] [$inst getName]]
  }
}

# Keep clusters out of the pair channels and their mouths
# A channel runs between the facing pin edges of the two SRAMs of a pair. The band kept out is 4 um wider than the channel on each side and reaches past both ends by the mouth setting, as the placement's mouth blockages do.
set channels {}
set mouth [expr {round($::env(SPARE_CHANNEL_KEEP_OUT) * $dbu)}]
foreach west $srams {
  if {[$west getOrient] ne "MY"} continue
  set west_box [$west getBBox]
  set east_left ""
  foreach east $srams {
    set box [$east getBBox]
    if {[$east getOrient] eq "R0" && [$box yMin] == [$west_box yMin] && [$box xMin] > [$west_box xMax] && ($east_left eq "" || [$box xMin] < $east_left)} {
      set east_left [$box xMin]
    }
  }
  if {$east_left eq ""} continue
  set name [lindex [split [$west getName] .] 0]
  lappend channels [list [$west_box xMax] [$west_box yMin] $east_left [$west_box yMax] $name]
  lappend keep_out [list [expr {[$west_box xMax] - 4 * $dbu}] [expr {[$west_box yMin] - $mouth}] [expr {$east_left + 4 * $dbu}] [expr {[$west_box yMax] + $mouth}] $name]
}

proc overlaps {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other ox0 oy0 ox1 oy1
    if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} { return 1 }
  }
  return 0
}

# Lay out a cluster's cells in rows about a point
# Cells go west to east in the row nearest the point, then in the rows next to it, at most the cluster width per row, skipping taps and other fixed cells. A layout that meets a keep-out band, or leaves the rows, is refused.
set cluster_width [expr {round($::env(SPARE_CLUSTER_WIDTH) * $dbu)}]
proc cluster_layout {center_x center_y} {
  global row_height cluster_masters cluster_width
  upvar #0 local_rows rows local_fixed fixed_boxes local_keep_out keep_out
  set nearest {}
  foreach row $rows {
    lassign $row y0 y1 x0 x1
    if {$x0 > $center_x - $cluster_width / 2 || $x1 < $center_x + $cluster_width / 2} continue
    lappend nearest [list [expr {abs(($y0 + $y1) / 2 - $center_y)}] $row]
  }
  set nearest [lsort -integer -index 0 $nearest]
  set places {}
  set pending $cluster_masters
  set taken {}
  foreach entry $nearest {
    if {![llength $pending]} break
    if {[lindex $entry 0] > 4 * $row_height} break
    lassign [lindex $entry 1] y0 y1 x0 x1 orient site
    set start [expr {$x0 + (($center_x - $cluster_width / 2 - $x0) / $site) * $site}]
    set x $start
    while {[llength $pending]} {
      set master [lindex $pending 0]
      set box [list $x $y0 [expr {$x + [$master getWidth]}] $y1]
      if {[lindex $box 2] > $start + $cluster_width || [lindex $box 2] > $x1} break
      if {[overlaps $box $fixed_boxes]} {
        incr x $site
        continue
      }
      if {[overlaps $box $keep_out]} { return {} }
      lappend places [list $master $x $y0 $orient]
      lappend taken $box
      set pending [lrange $pending 1 end]
      set x [lindex $box 2]
    }
  }
  if {[llength $pending]} { return {} }
  return [list $places $taken]
}

# Search outward from a point for room
proc cluster_near {grid_x grid_y shift {farthest ""}} {
  global dbu rows fixed_boxes keep_out row_height cluster_width local_rows local_fixed local_keep_out
  set step [expr {$dbu}]
  set window [list [expr {$grid_x - $shift - $cluster_width}] [expr {$grid_y - $shift - 5 * $row_height}] [expr {$grid_x + $shift + $cluster_width}] [expr {$grid_y + $shift + 5 * $row_height}]]
  set local_rows {}
  foreach row $rows {
    if {[lindex $row 1] > [lindex $window 1] && [lindex $row 0] < [lindex $window 3]} { lappend local_rows $row }
  }
  set local_fixed {}
  foreach box $fixed_boxes {
    if {[overlaps $box [list $window]]} { lappend local_fixed $box }
  }
  set local_keep_out {}
  foreach box $keep_out {
    if {[overlaps $box [list $window]]} { lappend local_keep_out $box }
  }
  for {set radius 0} {$radius <= $shift} {incr radius $step} {
    set candidates {}
    if {$radius == 0} {
      lappend candidates [list $grid_x $grid_y]
    } else {
      for {set offset [expr {-$radius}]} {$offset <= $radius} {incr offset $step} {
        lappend candidates [list [expr {$grid_x + $offset}] [expr {$grid_y - $radius}]] [list [expr {$grid_x + $offset}] [expr {$grid_y + $radius}]]
        lappend candidates [list [expr {$grid_x - $radius}] [expr {$grid_y + $offset}]] [list [expr {$grid_x + $radius}] [expr {$grid_y + $offset}]]
      }
    }
    foreach candidate $candidates {
      if {$farthest ne "" && abs([lindex $candidate 0] - $grid_x) + abs([lindex $candidate 1] - $grid_y) > $farthest} continue
      set layout [cluster_layout {*}$candidate]
      if {[llength $layout]} { return [concat $candidate $layout] }
    }
  }
  return {}
}

# Note where the level's cells stand after global placement
set cell_points {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed]} continue
  set box [$inst getBBox]
  lappend cell_points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# Count each signal port as a cell, since the port buffers come later
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} continue
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  lappend cell_points [list $x $y]
}
# Spread the points over the room around them
# Repair adds buffers after this step, and legalization moves cells, so the clusters serve the 4 um bins that hold a cell and the bins next to them, where their centres lie in a row.
set bin [expr {4 * $dbu}]
set blocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set row_spans [dict create]
foreach row $rows {
  lassign $row y0 y1 x0 x1
  dict lappend row_spans $y0 [list $x0 $x1]
}
proc in_rows {x y} {
  set y0 [lindex $::rows 0 0]
  set row_y [expr {$y0 + (($y - $y0) / $::row_height) * $::row_height}]
  if {![dict exists $::row_spans $row_y]} { return 0 }
  foreach span [dict get $::row_spans $row_y] {
    if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} { return 1 }
  }
  return 0
}
set occupied [dict create]
foreach point $cell_points {
  dict set occupied [expr {[lindex $point 0] / $bin}],[expr {[lindex $point 1] / $bin}] 1
}
set served [dict create]
foreach key [dict keys $occupied] {
  lassign [split $key ,] column row
  foreach step_x {-1 0 1} {
    foreach step_y {-1 0 1} {
      set x [expr {($column + $step_x) * $bin + $bin / 2}]
      set y [expr {($row + $step_y) * $bin + $bin / 2}]
      if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} continue
      if {[overlaps [list $x $y [expr {$x + 1}] [expr {$y + 1}]] $blocks] || ![in_rows $x $y]} continue
      dict set served $x,$y 1
    }
  }
}
set cell_points {}
foreach key [dict keys $served] {
  lappend cell_points [split $key ,]
}
proc cells_within {x y distance} {
  foreach point $::cell_points {
    if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $distance} { return 1 }
  }
  return 0
}

# Set out the grid
# Alternate rows are offset by half a column, with columns twice the grid's reach apart and rows one reach apart, so that the grid points' reach covers the core without gaps. A point with no cell within the reach gets no cluster.
set pitch_x [expr {2 * $grid_reach}]
set pitch_y $grid_reach
set columns [expr {int(ceil(double([$core dx]) / $pitch_x))}]
set grid_rows [expr {int(ceil(double([$core dy]) / $pitch_y))}]
set margin_x [expr {([$core dx] - ($columns - 1) * $pitch_x - $pitch_x / 2) / 2}]
set margin_y [expr {([$core dy] - ($grid_rows - 1) * $pitch_y) / 2}]
set points {}
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + $margin_x + $column * $pitch_x + ($row % 2) * $pitch_x / 2}]
    set y [expr {[$core yMin] + $margin_y + $row * $pitch_y}]
    lappend points [list [format "c%02d_%02d" $column $row] $x $y grid]
  }
}

# Add a cluster at each end of each pair channel
# The mouth clusters stand on the channel's centre line just outside the band kept out, and serve the cells inside the channel.
foreach channel $channels {
  lassign $channel x0 y0 x1 y1 name
  set x [expr {($x0 + $x1) / 2}]
  lappend points [list m_${name}_s $x [expr {$y0 - $mouth - 3 * $row_height}] mouth]
  lappend points [list m_${name}_n $x [expr {$y1 + $mouth + 3 * $row_height}] mouth]
}

# Take each flop's clock from the registers near it
set domain_points {}
foreach clock [dict keys $clock_nets] {
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set box [[sta::sta_to_db_inst $cell] getBBox]
    lappend domain_points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $clock]
  }
}
proc nearest_clock {x y} {
  set best ""
  set best_distance ""
  foreach point $::domain_points {
    lassign $point px py clock
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $clock
      set best_distance $distance
    }
  }
  return $best
}

# Create a cluster's tie cell, gates and flops
set clusters {}
set record {}
proc add_cluster {name kind center_x center_y places} {
  global block tie_master flop_master tie_pin scan_enable clock_nets clusters record
  set clock [nearest_clock $center_x $center_y]
  if {$clock eq ""} { error "Spares: no register to take a clock from" }
  lappend record [list cluster $name [um $center_x] [um $center_y] $kind $clock]
  lappend clusters $name
  set tie_net [odb::dbNet_create $block spare_${name}_low]
  set index 0
  foreach place $places {
    lassign $place master x y orient
    if {$master eq $tie_master} {
      set inst [odb::dbInst_create $block $master spare_${name}_tie1]
      [$inst findITerm $tie_pin] connect $tie_net
      set role tie
    } else {
      incr index
      set inst [odb::dbInst_create $block $master [format "spare_%s_%02d" $name $index]]
      if {$master eq $flop_master} {
        [$inst findITerm D] connect $tie_net
        [$inst findITerm SE] connect $scan_enable
        [$inst findITerm CLK] connect [dict get $clock_nets $clock]
        set role flop
      } else {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} { $iterm connect $tie_net }
        }
        set role gate
      }
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend record [list spare [$inst getName] [$master getName] $x $y [expr {$orient eq "R0" ? "N" : "FS"}] $name $role [expr {$role eq "flop" ? $clock : "-"}]]
  }
}

# Place the grid's clusters
# A cluster may move from its grid point by half of what the reach leaves over the grid's own reach, since the search runs in squares.
set skipped 0
foreach point $points {
  lassign $point name grid_x grid_y kind
  if {![cells_within $grid_x $grid_y $reach]} {
    incr skipped
    continue
  }
  set found [cluster_near $grid_x $grid_y [expr {$kind eq "mouth" ? 2 * $row_height : ($reach - $grid_reach) / 2}]]
  if {![llength $found]} {
    incr skipped
    continue
  }
  lassign $found center_x center_y places taken
  lappend fixed_boxes {*}$taken
  add_cluster $name $kind $center_x $center_y $places
}
puts "Spares: [llength $clusters] clusters on the grid and at the channel mouths, $skipped grid points without cells in reach or without room"

# Measure each cell's distance to the nearest cluster
# Cells inside a pair channel or its mouths count against the mouth clusters alone.
proc in_channel {x y} {
  foreach channel $::channels {
    lassign $channel x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 - $::mouth && $y <= $y1 + $::mouth} { return 1 }
  }
  return 0
}
proc nearest_cluster {x y kinds} {
  set best ""
  foreach entry $::record {
    if {[lindex $entry 0] ne "cluster" || [lindex $entry 4] ni $kinds} continue
    set distance [expr {abs(round([lindex $entry 2] * $::dbu) - $x) + abs(round([lindex $entry 3] * $::dbu) - $y)}]
    if {$best eq "" || $distance < $best} { set best $distance }
  }
  return $best
}

# Add clusters where the grid leaves cells out of reach
# Beside the SRAMs and at the core's edges a grid point may find no room. Each cell still out of reach, taken west to east, gets a cluster at the nearest room to the middle of the points out of reach around it, or else at the nearest room within the reach of the point itself.
set fill_index 0
foreach point [lsort -integer -index 0 $cell_points] {
  lassign $point x y
  if {[in_channel $x $y]} continue
  set best [nearest_cluster $x $y {grid fill}]
  if {$best ne "" && $best <= $reach} continue
  set sum_x 0
  set sum_y 0
  set count 0
  foreach other $cell_points {
    lassign $other other_x other_y
    if {abs($other_x - $x) + abs($other_y - $y) > $reach || [in_channel $other_x $other_y]} continue
    set distance [nearest_cluster $other_x $other_y {grid fill}]
    if {$distance ne "" && $distance <= $reach} continue
    incr sum_x $other_x
    incr sum_y $other_y
    incr count
  }
  set found [cluster_near [expr {$sum_x / $count}] [expr {$sum_y / $count}] [expr {$reach / 2}]]
  if {![llength $found] || abs([lindex $found 0] - $x) + abs([lindex $found 1] - $y) > $reach} {
    set found [cluster_near $x $y $reach $reach]
  }

  # Stack the cluster higher in a narrow strip
  if {![llength $found]} {
    set wide $cluster_width
    set cluster_width [expr {$wide / 2}]
    set found [cluster_near $x $y $reach $reach]
    set cluster_width $wide
  }
  if {![llength $found]} continue
  lassign $found center_x center_y places taken
  lappend fixed_boxes {*}$taken
  add_cluster [format "f%02d" [incr fill_index]] fill $center_x $center_y $places
}
puts "Spares: $fill_index clusters added where the grid left cells out of reach"
if {![llength $clusters]} { error "Spares: no cluster placed" }

# Keep the gates and tie cells as they are
# The flops stay free, since the clock tree builder refuses a kept flop.
foreach entry $record {
  if {[lindex $entry 0] ne "spare" || [lindex $entry 7] eq "flop"} continue
  set_dont_touch [lindex $entry 1]
}

# Check the reach from every cell
set worst 0
set worst_channel 0
set beyond 0
foreach point $cell_points {
  lassign $point x y
  if {[in_channel $x $y]} {
    set best [nearest_cluster $x $y {mouth}]
    if {$best ne "" && $best > $worst_channel} { set worst_channel $best }
  } else {
    set best [nearest_cluster $x $y {grid fill mouth}]
    if {$best > $worst} { set worst $best }
    if {$best > $limit} {
      incr beyond
      if {$beyond <= 10} { puts "Spares: ([um $x], [um $y]) um lies [um $best] um from the nearest cluster" }
    }
  }
}

# Write the record
set spare_area 0
set spare_count 0
foreach entry $record {
  if {[lindex $entry 0] ne "spare"} continue
  set master [$db findMaster [lindex $entry 2]]
  incr spare_area [expr {[$master getWidth] * [$master getHeight]}]
  incr spare_count
}
set channel [open $record_file w]
puts $channel "# Spare cells as placed after global placement, written by the placement step"
foreach entry $record {
  puts $channel [join $entry " "]
}
close $channel
puts [format "Spares: %d clusters, %d cells of %.1f um2" [llength $clusters] $spare_count [expr {double($spare_area) / $dbu / $dbu}]]
puts "Spares: worst distance from a cell to a cluster [um $worst] um, $beyond points beyond the reach of [um $limit] um, worst in a channel to a mouth cluster [um $worst_channel] um"
if {$beyond} { error "Spares: $beyond points of the rows lie beyond the reach of [um $limit] um" }
