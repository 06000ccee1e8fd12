# Clock arrival across the levels

set check clock
source [file join [file dirname [info script]] flat_read.tcl]

# Set the specification's targets
# The insertion delay counts at the slow corner, and its mean must lie within half the skew limit of the target. FLAT_INSERTION_PS replaces the target for a block timed alone.
set clock_name core_clk
set skew_limit_ps 100.0
set insertion_target_ps 595.0
if {[info exists ::env(FLAT_INSERTION_PS)]} { set insertion_target_ps $::env(FLAT_INSERTION_PS) }
set insertion_tolerance_ps [expr {$skew_limit_ps / 2}]
set insertion_corner slow
set sram_count $::env(FLAT_SRAM_COUNT)

set clock [lindex [get_clocks -quiet $clock_name] 0]
if {$clock eq ""} {
  puts "$check: the constraints define no $clock_name"
  puts "$check: FAIL"
  exit 1
}
set_propagated_clock [all_clocks]
set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]

# Get a clock pin's arrival, midway between its early and late values
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} { return {} }
  expr {($early + $late) / 2.0 - $::rise}
}

# Collect the register clock pins and the SRAM clock pins
set srams [lmap cell [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*" *] { get_full_name $cell }]
set sram_pins [lmap sram $srams { get_pins $sram/clk }]
set register_pins {}
foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
  if {[get_full_name [get_cells -of_objects $pin]] ni $srams} { lappend register_pins $pin }
}
puts "$check: [llength $register_pins] registers and [llength $sram_pins] SRAMs on $clock_name"
result [expr {[llength $sram_pins] == $sram_count}] "$sram_count SRAM clock pins found" "([llength $sram_pins])"

# Measure every arrival and sort it by level
set arrivals {}
set missing {}
set channel [open $reports/clock_arrival_$corner.rpt w]
foreach {kind pins} [list register $register_pins sram $sram_pins] {
  foreach pin $pins {
    set name [get_full_name $pin]
    set time [arrival $pin]
    if {$time eq ""} {
      lappend missing $name
      continue
    }
    set group $top
    if {[regexp {^([^/]+)/} $name -> instance] && $instance in $block_instances} { set group $instance }
    if {$kind eq "sram"} { set group srams }
    dict lappend arrivals $group $time
    puts $channel [format "%8.1f %s" $time $name]
  }
}
close $channel
result [expr {![llength $missing]}] "every clock pin has an arrival" "([llength $missing]: [lrange $missing 0 4])"

# Report each group
proc spread {times} {
  set times [lsort -real $times]
  list [lindex $times 0] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end]
}
puts [format "%s: %-12s %7s %8s %8s %8s" $check group pins min_ps mean_ps max_ps]
foreach group [lsort [dict keys $arrivals]] {
  lassign [spread [dict get $arrivals $group]] low mean high
  puts [format "%s: %-12s %7d %8.1f %8.1f %8.1f" $check $group [llength [dict get $arrivals $group]] $low $mean $high]
}

# Check that every tile holds the same registers
if {[llength $block_instances]} {
  set counts [lsort -unique [lmap instance $block_instances {
    expr {[dict exists $arrivals $instance] ? [llength [dict get $arrivals $instance]] : 0}
  }]]
  result [expr {[llength $counts] == 1 && $counts > 0}] "every tile instance has the same registers" "($counts)"
}

# Check skew over all sinks, and the insertion delay over the registers of both levels
set all_times [concat {*}[dict values $arrivals]]
set register_times [concat {*}[dict values [dict remove $arrivals srams]]]
if {![llength $register_times]} {
  result 0 "registers on $clock_name found"
  finish
}
lassign [spread $all_times] low mean high
set skew [expr {$high - $low}]
result [expr {$skew <= $skew_limit_ps}] [format "skew %.1f ps over registers and SRAMs, at most %.0f ps" $skew $skew_limit_ps]
lassign [spread $register_times] low mean high
set line [format "insertion delay %.1f ps mean over the registers (%.1f to %.1f ps)" $mean $low $high]
if {$corner eq $insertion_corner} {
  result [expr {abs($mean - $insertion_target_ps) <= $insertion_tolerance_ps}] \
    [format "%s, target %.0f ps within %.0f ps" $line $insertion_target_ps $insertion_tolerance_ps] \
    [format "(%+.1f ps)" [expr {$mean - $insertion_target_ps}]]
} else {
  puts "$check: $line, judged at the $insertion_corner corner only"
}

# Check the clock-path slew where the constraints limit it
set worst_slew 0.0
set worst_pin ""
set over {}
set limit [expr {[llength $clock_slew_limits] ? [tcl::mathfunc::min {*}$clock_slew_limits] : ""}]
set clock_pins 0
foreach pin [get_pins -hierarchical -filter "is_hierarchical == 0" *] {
  if {![sta::is_clock $pin]} continue
  incr clock_pins
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
  if {$limit ne "" && $slew > $limit} { lappend over [format "%s %.1f ps" [get_full_name $pin] $slew] }
}
puts [format "%s: worst slew of %d clock-tree pins %.1f ps at %s" $check $clock_pins $worst_slew $worst_pin]
if {$limit eq ""} {
  puts "$check: the constraints set no clock-path slew limit"
} else {
  result [expr {![llength $over]}] "clock-tree slew at most $limit ps" "([llength $over] over: [lrange $over 0 4])"
}

finish
