# Top stage report

set reports $::env(VALU_REPORTS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Timing, worst 20 paths, setup at SS and hold at FF where both corners are loaded
set timing $reports/${stage}_timing.rpt
if {[info exists layout_corners]} {
  set setup_scene {-scenes slow}
  set hold_scene {-scenes fast}
} else {
  set setup_scene {}
  set hold_scene {}
}
report_worst_slack -max -digits 1 > $timing
report_tns -digits 1 >> $timing
report_worst_slack -min -digits 1 >> $timing
report_tns -min -digits 1 >> $timing
report_checks -path_delay max {*}$setup_scene -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $timing
report_checks -path_delay min {*}$hold_scene -group_path_count 10 -format full_clock_expanded -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

# Count cells by kind and Vt
# Macros are the tiles and SRAMs. Top logic is every other cell but taps, fill and decaps.
set counts [dict create total 0 macros 0 taps 0 fill 0 logic 0 flops 0 buffers 0 clock 0 hold 0 slvt 0 lvt 0 rvt 0]
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    dict incr counts fill
    continue
  }
  dict incr counts total
  if {[$master isBlock]} {
    dict incr counts macros
    continue
  }
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    continue
  }
  dict incr counts logic
  set logic_area [expr {$logic_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[string match SDF* $name] || [string match DFF* $name]} { dict incr counts flops }
  if {[string match BUF* $name]} { dict incr counts buffers }
  if {[string match clkbuf* [$inst getName]]} { dict incr counts clock }
  if {[string match hold* [$inst getName]]} { dict incr counts hold }
  switch -glob $name {
    *_SL { dict incr counts slvt }
    *_L  { dict incr counts lvt }
    *_R  { dict incr counts rvt }
  }
}

# Row area left by the macros and channels
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
}

set summary $reports/${stage}_summary.rpt
set channel [open $summary w]
dict for {kind count} $counts {
  puts $channel [format "cells_%-10s %d" $kind $count]
}
puts $channel [format "logic_area_um2 %.1f" $logic_area]
puts $channel [format "row_area_um2 %.1f" $row_area]
puts $channel [format "row_utilization %.1f%%" [expr {100.0 * $logic_area / $row_area}]]
puts $channel [format "slvt_share %.1f%%" [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts logic])}]]
puts $channel [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $channel [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $channel [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
close $channel
report_design_area >> $summary

puts "Report: $stage summary"
puts [exec cat $summary]
puts [exec head -n 8 $timing]
