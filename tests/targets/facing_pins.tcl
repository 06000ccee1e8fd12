# Facing tile pins on one track

set check pins
source [file join [file dirname [info script]] layout.tcl]

set block [read_layout $::env(TARGET_DB)]
set tech [[ord::get_db] getTech]
set tiles [find_tiles $block]
if {[dict size $tiles] != 8} {
  puts "$check: found [dict size $tiles] tiles u_lane0 to u_lane7 of valu_lane, not 8"
  puts "$check: FAIL"
  exit 1
}

# Get the placed shapes of a tile pin as {layer x_centre y_centre}
proc pin_shapes {iterm} {
  set shapes {}
  foreach shape [$iterm getGeometries] {
    lassign $shape layer box
    lappend shapes [list [$layer getName] [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
  return $shapes
}

# Collect the top's track positions by layer
set tracks {}
foreach grid [$block getTrackGrids] {
  set layer [$grid getTechLayer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set positions [$grid getGridY]
  } else {
    set positions [$grid getGridX]
  }
  foreach position $positions {
    dict set tracks [$layer getName] $position 1
  }
}

# Check that every tile pin lands on a top track
set checked 0
set off_track {}
dict for {lane tile} $tiles {
  foreach iterm [$tile getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    foreach shape [pin_shapes $iterm] {
      lassign $shape layer x y
      incr checked
      set direction [[$tech findLayer $layer] getDirection]
      set position [expr {$direction eq "HORIZONTAL" ? $y : $x}]
      if {$position != round($position) || ![dict exists $tracks $layer [expr {round($position)}]]} {
        lappend off_track "u_lane$lane/[[$iterm getMTerm] getName] on $layer at [um $position]"
      }
    }
  }
}
puts "$check: $checked signal pin shapes of 8 tiles"
result [expr {$checked > 0 && ![llength $off_track]}] "every tile pin on a top track" "([llength $off_track]: [lrange $off_track 0 4])"

# Check each east pin of a west tile against the west pin of its east neighbour
foreach {west_lane east_lane} {0 1 1 2 2 3 4 5 5 6 6 7} {
  set west [dict get $tiles $west_lane]
  set east [dict get $tiles $east_lane]
  set pairs 0
  set apart {}
  foreach iterm [$west getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![regexp {^(bc_out_|scan_out)} $name]} continue
    set twin_name [string map {bc_out_ bc_in_ scan_out scan_in} $name]
    set twin [$east findITerm $twin_name]
    if {$twin eq "NULL"} {
      lappend apart "$name without $twin_name"
      continue
    }
    set out_shapes [pin_shapes $iterm]
    set in_shapes [pin_shapes $twin]
    if {[llength $out_shapes] != 1 || [llength $in_shapes] != 1} {
      lappend apart "$name or $twin_name has [llength $out_shapes] and [llength $in_shapes] shapes"
      continue
    }
    lassign [lindex $out_shapes 0] out_layer out_x out_y
    lassign [lindex $in_shapes 0] in_layer in_x in_y
    if {$out_layer ne "M4" || $in_layer ne "M4" || $out_y != $in_y || $out_x >= $in_x} {
      lappend apart "$name on $out_layer at y [um $out_y], $twin_name on $in_layer at y [um $in_y]"
    } else {
      incr pairs
    }
  }
  result [expr {$pairs > 0 && ![llength $apart]}] "every facing pin pair of u_lane$west_lane and u_lane$east_lane on one M4 track ($pairs pairs)" \
    "([llength $apart] apart: [lrange $apart 0 4])"
}

finish
