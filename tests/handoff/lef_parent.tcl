# Abstract of the top in a parent

set check lef
source [file join [file dirname [info script]] .. targets layout.tcl]
set work $::env(LEF_WORK)
file mkdir $work
set_thread_count $::env(NUM_CORES)

# Read the kit and the abstract
need $::env(BLOCK_LEF) "abstract of the block"
puts "$check: abstract $::env(BLOCK_LEF)"
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF)] {
  read_lef $lef
}
read_lef $::env(BLOCK_LEF)
set tech [[ord::get_db] getTech]
set master [[ord::get_db] findMaster valu]
if {$master eq "NULL"} {
  puts "$check: the abstract has no macro valu"
  puts "$check: FAIL"
  exit 1
}

# Build a parent that holds the block alone
set channel [open $work/valu_lef_parent.v w]
puts $channel "module valu_lef_parent ();\n  valu u_valu ();\nendmodule"
close $channel
read_verilog $work/valu_lef_parent.v
link_design valu_lef_parent
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Place the block with a margin round it
# A parent places the block at a multiple of 0.192 um in both directions, so
# that its M4 and M6 pins and its free M7 tracks fall on the parent's tracks.
# This origin also keeps to the parent's 0.054 um sites and 0.27 um rows.
set origin_x 5.184
set origin_y 8.64
set width [expr {2 * $origin_x + double([$master getWidth]) / $units}]
set height [expr {2 * $origin_y + double([$master getHeight]) / $units}]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
place_macro -macro_name u_valu -location [list $origin_x $origin_y] -orientation R0 -exact
set inst [$block findInst u_valu]
lassign [$inst getLocation] inst_x inst_y
puts "$check: u_valu at ([um $inst_x], [um $inst_y]) in a die of [format %.3f $width] x [format %.3f $height] um"

# Collect the parent's tracks of each layer
proc tracks {layer} {
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {$grid eq "NULL"} { return {} }
  set found {}
  foreach coordinate [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}] {
    dict set found $coordinate 1
  }
  return $found
}

# Check that every signal pin lies on a track of its layer
set signal_pins 0
set track_sets {}
set off_track {}
set supply_pins {}
set supply_faults {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set type [$mterm getSigType]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$type in {POWER GROUND}} {
        dict incr supply_pins $type
        if {[$layer getName] ne "M9"} { lappend supply_faults "$name on [$layer getName]" }
        continue
      }
      incr signal_pins
      if {![dict exists $track_sets [$layer getName]]} {
        dict set track_sets [$layer getName] [tracks $layer]
      }
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set centre [expr {$inst_y + ([$box yMin] + [$box yMax]) / 2}]
      } else {
        set centre [expr {$inst_x + ([$box xMin] + [$box xMax]) / 2}]
      }
      if {![dict exists [dict get $track_sets [$layer getName]] $centre]} {
        lappend off_track "$name on [$layer getName] at [um $centre]"
      }
    }
  }
}
puts "$check: $signal_pins signal pin shapes, supply pin shapes $supply_pins"
result [expr {$signal_pins > 0 && ![llength $off_track]}] "every signal pin on a parent track" "([llength $off_track]: [lrange $off_track 0 4])"
result [expr {[dict exists $supply_pins POWER] && [dict exists $supply_pins GROUND] && ![llength $supply_faults]}] \
  "every supply pin on M9, power and ground present" "([llength $supply_faults]: [lrange $supply_faults 0 4])"

# Find the free M7 tracks over the block
# Every third M7 track, at 0.144 um + 0.192k um from the block's origin, is
# the GPU's. An obstruction or pin shape that reaches a track's wire closes it.
set m7 [$tech findLayer M7]
set half_width [expr {[$m7 getWidth] / 2}]
set m7_shapes {}
foreach box [$master getObstructions] {
  if {[$box getTechLayer] eq $m7} { lappend m7_shapes [list [$box xMin] [$box xMax]] }
}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq $m7} { lappend m7_shapes [list [$box xMin] [$box xMax]] }
    }
  }
}
set free_step [expr {round(0.192 * $units)}]
set free_offset [expr {round(0.144 * $units)}]
set track_count [expr {([$master getWidth] - $free_offset) / $free_step + 1}]
set closed {}
foreach shape $m7_shapes {
  lassign $shape left right
  set first [expr {max(0, int(ceil(double($left - $half_width - $free_offset) / $free_step)))}]
  set last [expr {min($track_count - 1, int(floor(double($right + $half_width - $free_offset) / $free_step)))}]
  for {set track $first} {$track <= $last} {incr track} {
    dict set closed $track 1
  }
}
set m7_tracks [tracks $m7]
set off_grid 0
for {set track 0} {$track < $track_count} {incr track} {
  if {![dict exists $m7_tracks [expr {$inst_x + $free_offset + $track * $free_step}]]} { incr off_grid }
}
puts "$check: [llength $m7_shapes] M7 shapes in the abstract, $track_count free tracks over the block"
result [expr {![dict size $closed]}] "every free M7 track open over the whole block" "([dict size $closed] closed: tracks [lrange [lsort -integer [dict keys $closed]] 0 4])"
result [expr {$off_grid == 0}] "every free M7 track on a parent M7 track" "($off_grid)"

# Route a net on every free M7 track, from the south edge of the die to the north
# The nets go in rounds of every fourth track. With every free track taken
# at once, the global router runs short of M7 capacity in some gcells and
# sends nets round by M8, though each of them routes straight on its own.
set rounds $::env(ROUTE_ROUNDS)
set die_height [[$block getDieArea] yMax]
set pin_length [expr {2 * [$m7 getPitch]}]
set_routing_layers -signal M7-M8
set violations 0
set strays {}
set routed 0
for {set round 0} {$round < $rounds} {incr round} {

  # Lay the round's nets with a pin on each edge
  set nets {}
  for {set track $round} {$track < $track_count} {incr track $rounds} {
    set x [expr {$inst_x + $free_offset + $track * $free_step}]
    set net [odb::dbNet_create $block texture_$track]
    $net setSigType SIGNAL
    foreach {side direction y0 y1} [list south INPUT 0 $pin_length north OUTPUT [expr {$die_height - $pin_length}] $die_height] {
      set bterm [odb::dbBTerm_create $net texture_${track}_$side]
      $bterm setIoType $direction
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $m7 [expr {$x - $half_width}] $y0 [expr {$x + $half_width}] $y1
      $bpin setPlacementStatus FIRM
    }
    dict set nets $net $x
  }

  # Route them in detail
  # The global router needs a horizontal layer too, so M8 is offered. A net
  # that leaves its track is counted below.
  set report $work/route_drc_$round.rpt
  file delete $report
  set found 0
  if {[catch { global_route; detailed_route -output_drc $report -verbose 0 } error]} {
    puts "$check: round $round could not be routed: $error"
    set found [dict size $nets]
  } elseif {[file exists $report]} {
    set channel [open $report]
    set found [regexp -all {violation type} [read $channel]]
    close $channel
  }
  incr violations $found

  # Check that each net runs along its own track from edge to edge
  dict for {net x} $nets {
    set wire [$net getWire]
    set box [expr {$wire eq "NULL" ? "NULL" : [$wire getBBox]}]
    if {$box eq "NULL" || [$box xMin] < $x - $half_width || [$box xMax] > $x + $half_width || [$box yMin] > $pin_length || [$box yMax] < $die_height - $pin_length} {
      lappend strays [$net getName]
    }
  }
  puts "$check: round $round, [dict size $nets] nets, $found violations"
  incr routed [dict size $nets]

  # Remove the round's nets
  dict for {net x} $nets {
    foreach bterm [$net getBTerms] {
      odb::dbBTerm_destroy $bterm
    }
    odb::dbNet_destroy $net
  }
}
result [expr {$routed == $track_count && $violations == 0}] "$routed nets routed over the block with no violation" "($violations violations or unrouted nets, see $work/route_drc_*.rpt)"
result [expr {![llength $strays]}] "every net on its own free M7 track from edge to edge" "([llength $strays]: [lrange $strays 0 4])"

finish
