# Flat timing across the levels

set check "flat timing"
source [file join [file dirname [info script]] flat_read.tcl]

set report $reports/flat_timing_${mode}_$corner.rpt
set channel [open $report w]
puts $channel "Flat timing of $top in the $mode mode at the $corner corner"
dict for {clock_name reference} $port_references {
  puts $channel [format "Port reference of %s: %s at %.1f ps, mean %.1f ps over %d registers" $clock_name \
    {*}[lmap key {pin arrival mean count} { dict get $reference $key }]]
}
close $channel

# Get the worst slack and its path of a set of path ends, as {slack start end}
proc worst {ends} {
  set found {}
  foreach path_end $ends {
    set slack [get_property $path_end slack]
    if {![llength $found] || $slack < [lindex $found 0]} {
      set found [list $slack [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    }
  }
  return $found
}

# Report the whole design
foreach {side label} {max setup min hold} {
  set wns [sta::worst_slack -$side]
  set tns [sta::total_negative_slack -$side]
  dict set totals $label [list $wns $tns]
  puts [format "%s: %s WNS %.1f ps, TNS %.1f ps" $check $label $wns $tns]
  set ends [lmap path_end [find_timing_paths -path_delay $side -group_path_count 5] {
    list [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]
  }]
  foreach found [lrange [lsort -real -index 0 $ends] 0 4] {
    puts [format "%s:   %7.1f ps  %s -> %s" $check {*}$found]
  }
  report_checks -path_delay $side -group_path_count 10 -format full_clock_expanded -digits 1 >> $report
}

# Name the paths across the block boundary
# In the flat top these pass through the tile pins, and in a block timed alone through its ports.
if {[llength $block_instances]} {
  set last_upper [lindex $block_instances 3]
  set last_lower [lindex $block_instances 7]
  set groups [list \
    "broadcast into $last_upper" [list $last_upper] {bc_in_*} \
    "broadcast into $last_lower" [list $last_lower] {bc_in_*} \
    "broadcast into every tile" $block_instances {bc_in_*} \
    "register reads into the tiles" $block_instances {rf_rdata[*]} \
    "results to the SRAMs" $block_instances {res_data[*]} \
    "scan chains into the tiles" $block_instances {scan_in[*]} \
    "reset into the tiles" $block_instances {core_rst_n}]
} else {
  set groups [list \
    "broadcast in" {} {bc_in_*} \
    "broadcast through" {} {bc_out_*} \
    "register reads in" {} {rf_rdata[*]} \
    "results out" {} {res_data[*]} \
    "scan chains in" {} {scan_in[*]} \
    "reset in" {} {core_rst_n}]
}

# Report each boundary group at both sides
foreach {label instances pattern} $groups {
  if {[llength $instances]} {
    set pins [get_pins -quiet [lmap instance $instances { string cat $instance / $pattern }]]
  } else {
    set pins [get_ports -quiet $pattern]
  }
  set line "$label ([llength $pins] pins):"
  set timed 1
  foreach {side label_side} {max setup min hold} {
    set found [worst [find_timing_paths -through $pins -path_delay $side]]
    if {![llength $pins] || ![llength $found]} {
      set timed 0
      append line " no $label_side path"
      continue
    }
    lassign $found slack start end
    append line [format " %s %.1f ps (%s -> %s)" $label_side $slack $start $end]
    set channel [open $report a]
    puts $channel "\n$label, $label_side"
    close $channel
    report_checks -through $pins -path_delay $side -format full_clock_expanded -digits 1 >> $report
  }
  result $timed $line
}

# Get the clock edge that launches the worst path through some pins
proc launch_edge {pins side} {
  with_output_to_variable text { report_checks -through $pins -path_delay $side -format full }
  if {[regexp {clock \S+ \((rise|fall) edge\)} $text -> edge]} { return $edge }
  return none
}

# Get the tile instance that holds a cell or pin, if any
proc tile_of {name} {
  if {[regexp {^([^/]+)/} $name -> tile] && $tile in $::block_instances} { return $tile }
  return ""
}

# Follow every scan chain through its lockup latch
# A tile chain ends in a latch that is open while the clock is low, so it launches at the falling edge and
# leaves the next tile's first flop half a period of hold margin. Each latch must be fed from its own tile
# and feed the next tile of its row, or a scan output after the last tile, with setup and hold timed.
set latches [lsort -dictionary [lmap cell [all_registers -level_sensitive] { get_full_name $cell }]]
result [expr {[llength $latches] == $::env(FLAT_LOCKUP_COUNT)}] "$::env(FLAT_LOCKUP_COUNT) lockup latches found" "([llength $latches])"
set crossings {}
set wrong {}
set channel [open $report a]
puts $channel "\nLockup latches: setup and hold slack in ps, into the latch and out of it"
foreach latch $latches {
  set tile [tile_of $latch]
  set next_tile ""
  if {[regexp {^u_lane(\d)$} $tile -> lane] && $lane % 4 != 3} { set next_tile u_lane[expr {$lane + 1}] }
  set data_pin [get_pins $latch/D]
  set out_pin [get_pins $latch/Q]
  set line [list $latch]
  foreach {side label} {max setup min hold} {
    set into [lindex [find_timing_paths -to $data_pin -path_delay $side] 0]
    set out [lindex [find_timing_paths -through $out_pin -path_delay $side] 0]
    if {$into eq "" || $out eq ""} {
      lappend wrong "$latch: no $label path"
      continue
    }
    set source [get_full_name [get_property $into startpoint]]
    set target [get_full_name [get_property $out endpoint]]
    set launch [get_full_name [get_property $out startpoint]]
    set into_slack [get_property $into slack]
    set out_slack [get_property $out slack]
    if {[tile_of $source] ne $tile || ![string match */* $source]} { lappend wrong "$latch fed from $source" }
    if {[string first $latch/ $launch] != 0} { lappend wrong "$latch passes $launch through" }
    if {$next_tile ne "" && [tile_of $target] ne $next_tile} { lappend wrong "$latch feeds $target, not $next_tile" }
    if {$next_tile eq "" && ![regexp {^scan_out\[\d+\]$} $target]} { lappend wrong "$latch feeds $target, not a scan output" }
    set edge [launch_edge $out_pin $side]
    if {$edge ne "fall"} { lappend wrong "$latch launches at the $edge edge for $label" }
    dict set crossings $latch $label [list $out_slack $target $into_slack $source]
    lappend line [format "%s in %.1f out %.1f -> %s" $label $into_slack $out_slack $target]
  }
  puts $channel [join $line "  "]
}
close $channel
set wrong [lsort -unique $wrong]
result [expr {![llength $wrong]}] "every lockup latch timed from its own tile into the next tile or a scan output, launched at the falling edge" \
  "([llength $wrong]: [lrange $wrong 0 4])"

# Print the tightest crossings into a tile and out of the block, by the lower slack of the two sides
foreach label {setup hold} {
  set rows [lmap latch [dict keys $crossings] {
    if {![dict exists $crossings $latch $label]} continue
    lassign [dict get $crossings $latch $label] out_slack target into_slack source
    list [expr {min($out_slack, $into_slack)}] $latch $out_slack $target $into_slack $source [string match */* $target]
  }]
  foreach inward {1 0} {
    foreach row [lrange [lsort -real -index 0 [lsearch -all -inline -index 6 $rows $inward]] 0 1] {
      lassign $row least latch out_slack target into_slack source
      puts [format "%s: lockup %-5s %s -> %s -> %s, in %.1f ps, out %.1f ps" $check $label $source $latch $target $into_slack $out_slack]
    }
  }
}

puts "$check: paths written to $report"

# Judge setup and hold over the whole design
lassign [dict get $totals setup] wns tns
result [expr {$wns >= 0}] "setup met in $mode at $corner" [format "(WNS %.1f ps, TNS %.1f ps)" $wns $tns]
lassign [dict get $totals hold] wns tns
result [expr {$wns >= 0}] "hold met in $mode at $corner" [format "(WNS %.1f ps, TNS %.1f ps)" $wns $tns]

finish
