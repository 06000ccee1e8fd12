# Top placement steps, 1,200 MHz grade

# Move the broadcast launch registers between the rows
# Each launch register drives the bc_in pin of the first tile in both rows, which stand 127 um apart across the spine. Global placement leaves it beside one row, since the path has slack at placement, and the hop to the other row then took up to 250 ps. Each register, with the inverter behind its QN and any buffer that both pins share, goes midway between its two pins before repair, so that repair buffers both halves.
proc launch_chain {iterm} {
  set cells {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL" && [llength $cells] < 6} {
    set cell [[$net getFirstOutput] getInst]
    lappend cells $cell
    if {[$cell findITerm CLK] ne "NULL"} { return $cells }
    if {![regexp {^(INV|BUF)} [[$cell getMaster] getName]]} { return {} }
    set net [[$cell findITerm A] getNet]
  }
  return {}
}
set block [ord::get_db_block]
set upper [$block findInst u_lane0]
set lower [$block findInst u_lane4]
set moved 0
foreach iterm [$upper getITerms] {
  set name [[$iterm getMTerm] getName]
  if {![string match bc_in_* $name]} continue
  set other [$lower findITerm $name]
  set upper_chain [launch_chain $iterm]
  set lower_chain [launch_chain $other]
  if {![llength $upper_chain] || [lindex $upper_chain end] ne [lindex $lower_chain end]} continue
  lassign [$iterm getAvgXY] found upper_x upper_y
  lassign [$other getAvgXY] found lower_x lower_y
  set x [expr {int(($upper_x + $lower_x) / 2)}]
  set y [expr {int(($upper_y + $lower_y) / 2)}]
  foreach cell $upper_chain {
    if {$cell ni $lower_chain} continue
    $cell setLocation [expr {$x - [[$cell getMaster] getWidth]}] $y
    $cell setPlacementStatus PLACED
  }
  incr moved
}
puts "Placement: $moved broadcast launch registers moved between the rows"
if {$moved == 0} { error "no broadcast launch register found on the first tiles' bc_in pins" }
