# Scan chain stitch

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set clock_net [[$block findBTerm core_clk] getNet]
set lockup_master [$db findMaster $::env(LOCKUP_CELL)]
if {$lockup_master eq "NULL"} { error "no lockup cell $::env(LOCKUP_CELL)" }

# Count the tie cells and the chains
set ties_before 0
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} { incr ties_before }
}
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} { incr chain_count }
if {$chain_count == 0} { error "no scan_in ports" }

# Collect the scan flops with their centers
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} { error "only $flop_count scan flops for $chain_count chains" }

# Deal the flops into bands of equal count, chain 0 lowest
set flops [lsort -integer -index 2 $flops]
set bands {}
set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  lappend bands [lrange $flops $first $last]
  set first [expr {$last + 1}]
}

# Order each band west to east in columns, up one column and down the next
# A column width of sqrt(3 h w / n) for a band h high, w wide and holding n flops about minimizes the sum of the vertical runs between columns and the steps inside them.
set report {}
set chain 0
foreach band $bands {
  set count [llength $band]
  set band_height [expr {[lindex $band end 2] - [lindex $band 0 2] + 1}]
  set column_width [expr {max(1, int(sqrt(3.0 * $band_height * [$die dx] / $count)))}]
  set keyed {}
  foreach flop $band {
    lassign $flop inst x y
    set column [expr {$x / $column_width}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst $x $y]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]

  # Start at the scan input
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set previous_net [$in_term getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_term connect $previous_net
  }
  set in_box [$in_term getBBox]
  set previous_x [$in_box xMin]
  set previous_y [expr {([$in_box yMin] + [$in_box yMax]) / 2}]
  set wire 0

  # Link each flop's scan input to the output of the one before
  foreach entry $ordered {
    lassign $entry column height inst x y
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous_net
    set output [$inst findITerm QN]
    set previous_net [$output getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block [$inst getName]_qn]
      $output connect $previous_net
    }
    incr wire [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
    set previous_x $x
    set previous_y $y
  }

  # Free the scan output from its constant driver
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  if {$out_term eq "NULL"} { error "no port scan_out\[$chain\]" }
  set out_net [$out_term getNet]
  set net $out_net
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {![string match BUF* $master] && ![string match TIE* $master]} {
      error "scan_out\[$chain\] is driven by $master, not by a constant"
    }
    set next_net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set next_net [$iterm getNet] }
    }
    odb::dbInst_destroy $driver
    if {$net ne $out_net} { odb::dbNet_destroy $net }
    if {$next_net eq "NULL" || [llength [$next_net getITerms]] != 1 || [llength [$next_net getBTerms]]} break
    set net $next_net
  }

  # End the chain in a lockup latch beside the east pin
  # The latch is open while the clock is low, so the chain's last bit changes half a cycle after the edge and the next tile's first flop holds it.
  set latch [odb::dbInst_create $block $lockup_master scan_lockup_$chain]
  [$latch findITerm D] connect $previous_net
  [$latch findITerm CLK] connect $clock_net
  [$latch findITerm Q] connect $out_net
  set out_box [$out_term getBBox]
  set latch_x [expr {[$die xMax] - [$lockup_master getWidth] - $dbu}]
  set latch_y [expr {([$out_box yMin] + [$out_box yMax]) / 2}]
  $latch setLocation $latch_x $latch_y
  $latch setPlacementStatus PLACED
  incr wire [expr {abs($latch_x - $previous_x) + abs($latch_y - $previous_y)}]

  lappend report [format "chain %d flops %d wire_um %.0f" $chain $count [expr {double($wire) / $dbu}]]
  incr chain
}

# Remove tie cells that drive nothing now
set ties_after 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  incr ties_after
  set net "NULL"
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
  }
  if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} { odb::dbNet_destroy $net }
  incr ties_after -1
}

# Check that no scan input is tied
foreach entry $flops {
  set inst [lindex $entry 0]
  foreach iterm [[[$inst findITerm SI] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      error "[$inst getName] still has a tied scan input"
    }
  }
}

# Report the chains
# The scan flops have QN alone, so every flop inverts the bit that it passes on. Inverters that later repairs put on a link count too, so a shift test must take each chain's parity from the finished layout.
set channel [open $::env(REPORTS_DIR)/4_place_scan.rpt w]
foreach line $report {
  puts $channel $line
  puts "Scan stitch: $line"
}
close $channel
puts "Scan stitch: $flop_count flops in $chain_count chains, tie cells $ties_before before and $ties_after after"
