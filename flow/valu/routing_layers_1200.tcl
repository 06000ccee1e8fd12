# Top routing margins over the SRAMs, 1,200 MHz grade

# Keep 10% on the vertical layers above M3
# The pair channels' wiring leaves each channel along it on M3, M5 and M7, and at 15% on M5 and M7 the south mouths overflowed by a track. M3, M4 and M6 already keep 10%.
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M7 0.10

# Give M6 its whole capacity over the SRAMs
# The margin on M6 allows for the vias that standard cells below it need. Over an SRAM no cell stands, and M6 is the only horizontal layer left there, so global routing overflowed by a track at the first gcells inside the SRAMs' pin edges, where the pair's wiring climbs to M6 and turns west. M6 therefore keeps its margin everywhere but over the SRAMs and in the first 1.2 um around them. That band is two gcells wide, since a gcell that an SRAM only partly covers lost more than the margin when it lay in a region of its own.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set margin 0.10
set edge [expr {round(1.2 * $dbu)}]
set sram_boxes {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend sram_boxes [list [expr {[$box xMin] - $edge}] [expr {[$box yMin] - $edge}] [expr {[$box xMax] + $edge}] [expr {[$box yMax] + $edge}]]
}
set cuts_y [list [$die yMin] [$die yMax]]
foreach box $sram_boxes {
  lappend cuts_y [lindex $box 1] [lindex $box 3]
}
set cuts_y [lsort -integer -unique $cuts_y]
set regions 0
set_global_routing_layer_adjustment M6 0
foreach bottom [lrange $cuts_y 0 end-1] top [lrange $cuts_y 1 end] {
  set covered {}
  foreach box $sram_boxes {
    if {[lindex $box 1] <= $bottom && [lindex $box 3] >= $top} { lappend covered [list [lindex $box 0] [lindex $box 2]] }
  }
  set left [$die xMin]
  foreach span [lsort -integer -index 0 $covered] {
    if {[lindex $span 0] > $left} {
      set_global_routing_region_adjustment [list [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}] [expr {double([lindex $span 0]) / $dbu}] [expr {double($top) / $dbu}]] -layer M6 -adjustment $margin
      incr regions
    }
    set left [expr {max($left, [lindex $span 1])}]
  }
  if {$left < [$die xMax]} {
    set_global_routing_region_adjustment [list [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}] [expr {double([$die xMax]) / $dbu}] [expr {double($top) / $dbu}]] -layer M6 -adjustment $margin
    incr regions
  }
}
puts "Routing layers: M6 keeps a margin of $margin in $regions regions off the SRAMs"
