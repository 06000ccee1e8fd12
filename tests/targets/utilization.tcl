# Tile starting utilization

set check utilization
source [file join [file dirname [info script]] layout.tcl]

# Set the specification's target
set target_pct 58.0
set tolerance_pct 1.0

# Read the floorplan and its report
set report_file $::env(TARGET_REPORT)
need $report_file "floorplan report"
set block [read_layout $::env(TARGET_DB)]
set dbu [$block getDbUnitsPerMicron]
set figures {}
set channel [open $report_file]
foreach line [split [read $channel] \n] {
  if {[llength $line] >= 2} { dict set figures [lindex $line 0] [lrange $line 1 end] }
}
close $channel
foreach key {synth_area_um2 outline_um starting_utilization_pct} {
  if {![dict exists $figures $key]} {
    puts "$check: $report_file has no $key"
    puts "$check: FAIL"
    exit 1
  }
}

# Check that the report belongs to this floorplan
set die [$block getDieArea]
lassign [dict get $figures outline_um] report_width report_height
puts "$check: outline [um [$die dx]] x [um [$die dy]] um, reported $report_width x $report_height um"
result [expr {round($report_width * $dbu) == [$die dx] && round($report_height * $dbu) == [$die dy]}] "the report's outline is this layout's"

# Measure the utilization over the rows
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
}
set reported [dict get $figures starting_utilization_pct]
set measured [expr {100.0 * [dict get $figures synth_area_um2] / $row_area}]
puts [format "%s: %.1f um2 of cells over %.1f um2 of rows, %.2f%% (reported %.2f%%)" $check [dict get $figures synth_area_um2] $row_area $measured $reported]
result [expr {abs($measured - $reported) < 0.05}] "the reported utilization matches the rows"
result [expr {abs($measured - $target_pct) <= $tolerance_pct}] "starting utilization within $tolerance_pct point of $target_pct%" [format "(%.2f%%)" $measured]

finish
