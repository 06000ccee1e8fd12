# Top scan chain stitch

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

# Sort the scan flops by clock
# Chains 8 to 10 take the core_clk flops and chain 11 the fab_clk flops, so no chain changes clock.
set domain [dict create]
foreach clock {core_clk fab_clk} {
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    dict set domain [[sta::sta_to_db_inst $cell] getName] $clock
  }
}
set core_flops {}
set fabric_flops {}
set by_name [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {![dict exists $domain $name]} { error "scan flop $name has no clock" }
  set box [$inst getBBox]
  set entry [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict set by_name $name $entry
  if {[dict get $domain $name] eq "core_clk"} {
    lappend core_flops $entry
  } else {
    lappend fabric_flops $entry
  }
}

# Keep each synchronizer's two stages together
# A chain that leaves a first stage for any flop but its own second stage gives that stage a second load across the crossing. The second stage is taken out of the list and follows its first stage wherever that falls.
set follower [dict create]
dict for {name entry} $by_name {
  if {![regexp {^(.*)\.first\$_DFF_P_$} $name -> prefix]} continue
  set second "$prefix.data_out\$_DFF_P_"
  if {![dict exists $by_name $second]} { error "synchronizer stage $name has no second stage $second" }
  dict set follower $name [dict get $by_name $second]
}
set seconds {}
foreach entry [dict values $follower] {
  dict set seconds [[lindex $entry 0] getName] 1
}
foreach list_name {core_flops fabric_flops} {
  set kept {}
  foreach entry [set $list_name] {
    if {![dict exists $seconds [[lindex $entry 0] getName]]} { lappend kept $entry }
  }
  set $list_name $kept
}

# Deal the core_clk flops into three bands of equal count, lowest first
set core_flops [lsort -integer -index 2 $core_flops]
set count [llength $core_flops]
set chains {}
for {set band 0} {$band < 3} {incr band} {
  lappend chains [lrange $core_flops [expr {$band * $count / 3}] [expr {($band + 1) * $count / 3 - 1}]]
}
lappend chains $fabric_flops

# Give the lowest band the lowest of the three core scan inputs
set core_ports [lsort -integer -index 1 [lmap chain {8 9 10} {
  set box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  list $chain [expr {([$box yMin] + [$box yMax]) / 2}]
}]]
set chain_numbers [concat [lmap port $core_ports { lindex $port 0 }] 11]

# Stitch each chain west to east
# Each band is walked in columns, up one and down the next, with a column width of sqrt(3 h w / n) for a band h high, w wide and holding n flops, which about minimizes the wire.
set report {}
foreach chain $chain_numbers band $chains {
  set band_low [lindex [lsort -integer -index 2 $band] 0 2]
  set band_high [lindex [lsort -integer -index 2 $band] end 2]
  set column_width [expr {max(1, int(sqrt(3.0 * ($band_high - $band_low + 1) * [$die dx] / [llength $band])))}]
  set keyed [lmap entry $band {
    lassign $entry inst x y
    set column [expr {$x / $column_width}]
    list $column [expr {$column % 2 ? -$y : $y}] $inst $x $y
  }]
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
  set links 0

  # Link each flop's scan input to the output of the one before
  foreach item $ordered {
    lassign $item column key inst x y
    set members [list [list $inst $x $y]]
    if {[dict exists $follower [$inst getName]]} { lappend members [dict get $follower [$inst getName]] }
    foreach member $members {
      lassign $member flop x y
      set scan_input [$flop findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous_net
      set output [$flop findITerm QN]
      set previous_net [$output getNet]
      if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block [$flop getName]_qn]
        $output connect $previous_net
      }
      incr wire [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
      incr links
      set previous_x $x
      set previous_y $y
    }
  }

  # Free the scan output from its constant driver and join it to the last flop
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$out_term getNet]
  set net $out_net
  while {$net ne "NULL"} {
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
  $out_term disconnect
  if {$out_net ne "NULL" && [llength [$out_net getITerms]] == 0} { odb::dbNet_destroy $out_net }
  $out_term connect $previous_net
  set out_box [$out_term getBBox]
  incr wire [expr {abs([$out_box xMax] - $previous_x) + abs(([$out_box yMin] + [$out_box yMax]) / 2 - $previous_y)}]

  set clock [expr {$chain == 11 ? "fab_clk" : "core_clk"}]
  lappend report [format "chain %d clock %s flops %d wire_um %.0f" $chain $clock $links [expr {double($wire) / $dbu}]]
}

# Remove the tie cells left driving nothing
set ties_removed 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set net "NULL"
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
  }
  if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} { odb::dbNet_destroy $net }
  incr ties_removed
}

# Check that every scan input is driven
set open_inputs 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL" || ([llength [$net getBTerms]] == 0 && [$net getFirstOutput] eq "NULL")} { incr open_inputs }
}
if {$open_inputs} { error "$open_inputs scan flops have an open scan input" }

# Report the chains
set channel [open $::env(VALU_REPORTS)/4_place_scan.rpt w]
foreach line $report {
  puts $channel $line
  puts "Scan stitch: $line"
}
close $channel
puts "Scan stitch: [dict size $by_name] flops in [llength $report] chains, $ties_removed tie cells removed"
