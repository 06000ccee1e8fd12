# Free M7 tracks over the top

set check m7
source [file join [file dirname [info script]] layout.tcl]

set block [read_layout $::env(TARGET_DB)]
set m7 [[[ord::get_db] getTech] findLayer M7]
set half_width [expr {[$m7 getWidth] / 2}]

# Check straps, vias and pins with the flow's own M7 check
# It also defines covers_free_track, which the checks below reuse.
set failed [catch {source flow/valu/check_m7.tcl} message]
result [expr {!$failed}] "no supply strap, via or pin on a free track" "($message)"

# Check the routing tracks
set grid [$block findTrackGrid $m7]
if {$grid eq "NULL"} {
  result 0 "the layout has M7 tracks"
} else {
  set tracks [$grid getGridX]
  set taken [llength [lmap x $tracks { if {![covers_free_track [expr {$x - $half_width}] [expr {$x + $half_width}]]} continue; set x }]]
  puts "$check: [llength $tracks] M7 routing tracks"
  result [expr {[llength $tracks] > 0 && $taken == 0}] "no M7 routing track on a free track" "($taken)"
}

# Check each M7 segment, via and patch of the signal routing
# Segments run between the points of one path, vias and patches sit at the last point.
set routed 0
set segments 0
set covered {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set point {}
  set layer NULL
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    set found {}
    switch -- $opcode \
      $::odb::dbWireDecoder_PATH - \
      $::odb::dbWireDecoder_JUNCTION - \
      $::odb::dbWireDecoder_SHORT - \
      $::odb::dbWireDecoder_VWIRE {
        set layer [$decoder getLayer]
        set point {}
      } \
      $::odb::dbWireDecoder_POINT - \
      $::odb::dbWireDecoder_POINT_EXT {
        set next [lrange [$decoder getPoint] 0 1]
        if {[llength $point] && $layer eq $m7} {
          set left [expr {min([lindex $point 0], [lindex $next 0]) - $half_width}]
          set right [expr {max([lindex $point 0], [lindex $next 0]) + $half_width}]
          lappend found $left $right
        }
        set point $next
      } \
      $::odb::dbWireDecoder_TECH_VIA {
        set via [$decoder getTechVia]
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] eq $m7 && [llength $point]} {
            lappend found [expr {[lindex $point 0] + [$box xMin]}] [expr {[lindex $point 0] + [$box xMax]}]
          }
        }
        set layer [$decoder getLayer]
      } \
      $::odb::dbWireDecoder_VIA {
        set via [$decoder getVia]
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] eq $m7 && [llength $point]} {
            lappend found [expr {[lindex $point 0] + [$box xMin]}] [expr {[lindex $point 0] + [$box xMax]}]
          }
        }
        set layer [$decoder getLayer]
      } \
      $::odb::dbWireDecoder_RECT {
        if {$layer eq $m7 && [llength $point]} {
          lassign [$decoder getRect] x0 y0 x1 y1
          lappend found [expr {[lindex $point 0] + $x0}] [expr {[lindex $point 0] + $x1}]
        }
      }
    foreach {left right} $found {
      incr segments
      if {[covers_free_track $left $right]} { lappend covered "[$net getName] at x = $left to $right nm" }
    }
  }
}
puts "$check: $routed nets with routing, $segments M7 shapes in their wires"
if {!$routed} { puts "$check: note that this layout has no signal routing yet" }
result [expr {![llength $covered]}] "no signal wire or via on a free track" "([llength $covered]: [lrange $covered 0 4])"

finish
