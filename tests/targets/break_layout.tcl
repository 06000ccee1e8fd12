# Broken copies of a layout

set check break
source [file join [file dirname [info script]] layout.tcl]

set block [read_layout $::env(TARGET_DB)]
set tech [[ord::get_db] getTech]
set change $::env(BREAK_CHANGE)

# Move a tile by a step in nm, as: move INSTANCE DX DY
proc move {name dx dy} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "no instance $name" }
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
  $inst setPlacementStatus FIRM
  puts "$::check: moved $name by $dx, $dy nm"
}

switch -- [lindex $change 0] {
  move {
    move {*}[lrange $change 1 end]
  }
  move_row {
    foreach name [lrange $change 1 end-2] {
      move $name {*}[lrange $change end-1 end]
    }
  }
  die {
    # Widen and heighten the die by a step in nm, as: die DX DY
    lassign [lrange $change 1 end] dx dy
    set die [$block getDieArea]
    $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $dx}] [expr {[$die yMax] + $dy}]]
    puts "$check: die of [$block getName] grown by $dx, $dy nm"
  }
  tile_abstract {
    # Resize the tile master by a step in nm, as: tile_abstract DX DY
    lassign [lrange $change 1 end] dx dy
    set master [[ord::get_db] findMaster valu_lane]
    if {$master eq "NULL"} { error "no valu_lane master" }
    $master setWidth [expr {[$master getWidth] + $dx}]
    $master setHeight [expr {[$master getHeight] + $dy}]
    puts "$check: valu_lane abstract grown by $dx, $dy nm"
  }
  m7_wire {
    # Route a new signal net over a free track, x = 0.144 + 0.192k um
    set m7 [$tech findLayer M7]
    set die [$block getDieArea]
    set x [expr {144 + 192 * 100}]
    set net [odb::dbNet_create $block free_track_wire]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath $m7 ROUTED
    $encoder addPoint $x [expr {[$die yMin] + 20000}]
    $encoder addPoint $x [expr {[$die yMin] + 30000}]
    $encoder end
    puts "$check: routed [$net getName] on M7 at x = $x nm"
  }
  m7_strap {
    # Add a supply strap over a free track
    set m7 [$tech findLayer M7]
    set net [$block findNet VDD]
    set x [expr {144 + 192 * 200}]
    set swire [lindex [$net getSWires] 0]
    odb::dbSBox_create $swire $m7 [expr {$x - 16}] 20000 [expr {$x + 16}] 30000 STRIPE
    puts "$check: added a VDD strap on M7 at x = $x nm"
  }
  default {
    error "unknown change $change"
  }
}

write_db $::env(BREAK_OUT)
puts "$check: written to $::env(BREAK_OUT)"
exit 0
