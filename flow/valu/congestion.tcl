# Spine crossings and overflow of a global route

# Find the spine
# It lies between the lower row of tiles (MX) and the upper row (R0).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spine_bottom 0
set spine_top [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "valu_lane"} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  } else {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  }
}
set die_width [[$block getDieArea] xMax]
set die_height [[$block getDieArea] yMax]
set middle [expr {$die_width / 2}]

# Count wires across the middle of the die
# A net crosses the cut x = middle on a horizontal layer where one of its guides spans that line. Capacity is the layer's tracks in the same height, less the derating above.
proc horizontal_tracks {layer low high} {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  set count 0
  foreach y [$grid getGridY] {
    if {$y >= $low && $y < $high} { incr count }
  }
  return $count
}
set crossing [dict create]
set channel [open $results/$stage.guide r]
set net ""
while {[gets $channel line] >= 0} {
  if {$line eq "(" || $line eq ")"} continue
  if {[llength $line] == 1} {
    set net $line
    continue
  }
  lassign $line x1 y1 x2 y2 layer
  if {$x1 < $middle && $x2 > $middle} {
    set region [expr {($y1 < $spine_top && $y2 > $spine_bottom) ? "spine" : "rows"}]
    dict set crossing $layer $region $net 1
  }
}
close $channel

set cut $reports/${stage}_spine.rpt
set out [open $cut w]
puts $out [format "spine_um %.3f %.3f" [expr {double($spine_bottom) / $dbu}] [expr {double($spine_top) / $dbu}]]
puts $out [format "%-6s %14s %14s %10s %14s %14s %10s" layer spine_nets spine_tracks spine_use rows_nets rows_tracks rows_use]
foreach layer {M2 M4 M6} {
  set spine_tracks [horizontal_tracks $layer $spine_bottom $spine_top]
  set row_tracks [expr {[horizontal_tracks $layer 0 $die_height] - $spine_tracks}]
  set spine_nets [expr {[dict exists $crossing $layer spine] ? [dict size [dict get $crossing $layer spine]] : 0}]
  set row_nets [expr {[dict exists $crossing $layer rows] ? [dict size [dict get $crossing $layer rows]] : 0}]
  puts $out [format "%-6s %14d %14d %9.1f%% %14d %14d %9.1f%%" $layer $spine_nets $spine_tracks \
    [expr {100.0 * $spine_nets / max(1, $spine_tracks)}] $row_nets $row_tracks [expr {100.0 * $row_nets / max(1, $row_tracks)}]]
}
close $out
puts [exec cat $cut]

# Count overflow in the spine
# The congestion report, written only where some gcell edge is over capacity, gives each edge's direction, overflow and box.
set overflow [dict create]
set spots {}
if {[file exists $congestion]} {
  set channel [open $congestion r]
  while {[gets $channel line] >= 0} {
    if {[regexp {violation type: (\w+) congestion} $line -> direction]} continue
    if {[regexp {congestion:(\d+)} $line -> excess]} continue
    if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x1 y1 x2 y2]} continue
    set y [expr {($y1 + $y2) / 2.0 * $dbu}]
    set region [expr {($y > $spine_bottom && $y < $spine_top) ? "spine" : "rows"}]
    dict incr overflow "$region [string tolower $direction]" $excess
    lappend spots [list $excess $direction $region $x1 $y1 $x2 $y2]
  }
  close $channel
}
set out [open $cut a]
puts $out "overflow_edges [llength $spots]"
foreach region {spine rows} {
  foreach direction {horizontal vertical} {
    set excess [expr {[dict exists $overflow "$region $direction"] ? [dict get $overflow "$region $direction"] : 0}]
    puts $out "overflow_tracks $region $direction $excess"
  }
}
foreach spot [lrange [lsort -integer -decreasing -index 0 $spots] 0 19] {
  puts $out "worst $spot"
}
close $out

