# Top placement steps, 1,200 MHz grade

# Move the broadcast launch registers between the rows
# Each launch register drives the bc_in pin of the first tile in both rows, which stand 127 um apart across the spine. Global placement leaves it beside one row, since the path has slack at placement, and the hop to the other row then took up to 250 ps. Each register, with the inverter behind its QN and any buffer that both pins share, goes between its two pins before repair, so that repair buffers both halves. All 156 at the midpoint packed them into 5 x 14 um, where the static drop reached 1.52% on VDD, so they spread over a grid of 12 columns and 13 rows, 28 um wide and 36 um tall, west of the midpoint.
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
set launches {}
foreach iterm [$upper getITerms] {
  set name [[$iterm getMTerm] getName]
  if {![string match bc_in_* $name]} continue
  set other [$lower findITerm $name]
  set upper_chain [launch_chain $iterm]
  set lower_chain [launch_chain $other]
  if {![llength $upper_chain] || [lindex $upper_chain end] ne [lindex $lower_chain end]} continue
  set shared {}
  foreach cell $upper_chain {
    if {$cell in $lower_chain} { lappend shared $cell }
  }
  lassign [$iterm getAvgXY] found upper_x upper_y
  lassign [$other getAvgXY] found lower_x lower_y
  lappend launches [list [[lindex $upper_chain end] getName] [expr {($upper_x + $lower_x) / 2}] [expr {($upper_y + $lower_y) / 2}] $shared]
}
if {![llength $launches]} { error "no broadcast launch register found on the first tiles' bc_in pins" }

# Spread them over the grid, in name order
set dbu [$block getDbUnitsPerMicron]
set columns 12
set rows 13
set index 0
foreach launch [lsort -index 0 $launches] {
  lassign $launch name middle_x middle_y shared
  set column [expr {$index % $columns}]
  set row [expr {($index / $columns) % $rows}]
  set x [expr {int($middle_x - (8.0 + 28.0 * $column / ($columns - 1)) * $dbu)}]
  set y [expr {int($middle_y + (-18.0 + 36.0 * $row / ($rows - 1)) * $dbu)}]
  foreach cell $shared {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  incr index
}
puts "Placement: [llength $launches] broadcast launch registers moved between the rows"
