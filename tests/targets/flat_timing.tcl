# Flat timing across the levels

set check "flat timing"
source [file join [file dirname [info script]] flat_read.tcl]

set report $reports/flat_timing_$corner.rpt
set channel [open $report w]
puts $channel "Flat timing of $top at the $corner corner"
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
puts "$check: paths written to $report"

# Judge setup and hold over the whole design
lassign [dict get $totals setup] wns tns
result [expr {$wns >= 0}] "setup met at $corner" [format "(WNS %.1f ps, TNS %.1f ps)" $wns $tns]
lassign [dict get $totals hold] wns tns
result [expr {$wns >= 0}] "hold met at $corner" [format "(WNS %.1f ps, TNS %.1f ps)" $wns $tns]

finish
