# Clock arrival across the levels

set check clock
source [file join [file dirname [info script]] flat_read.tcl]

# Set the specification's targets
# The insertion delay is the port reference, the mean arrival over the top's own registers. It counts at the slow
# corner and must lie within half the skew limit of the target. FLAT_INSERTION_PS replaces the target for a block timed alone.
set main_clock core_clk
set skew_limit_ps 100.0
set insertion_target_ps 595.0
if {[info exists ::env(FLAT_INSERTION_PS)]} { set insertion_target_ps $::env(FLAT_INSERTION_PS) }
set insertion_tolerance_ps [expr {$skew_limit_ps / 2}]
set insertion_corner slow
set sram_count $::env(FLAT_SRAM_COUNT)

# Check that every clock of the level is defined
set clock_names $::env(FLAT_CLOCKS)
foreach clock_name $clock_names {
  if {![llength [get_clocks -quiet $clock_name]]} {
    puts "$check: no clock $clock_name in the constraints"
    puts "$check: FAIL"
    exit 1
  }
}
set_propagated_clock [all_clocks]

# Collect the register clock pins of every clock, and the SRAM clock pins
set srams [lmap cell [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*" *] { get_full_name $cell }]
set sram_pins [lmap sram $srams { get_pins $sram/clk }]
result [expr {[llength $sram_pins] == $sram_count}] "$sram_count SRAM clock pins found" "([llength $sram_pins])"
set sinks {}
foreach clock_name $clock_names {
  set register_pins {}
  foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
    if {[get_full_name [get_cells -of_objects $pin]] ni $srams} { lappend register_pins $pin }
  }
  result [expr {[llength $register_pins] > 0}] "[llength $register_pins] registers on $clock_name"
  dict set sinks $clock_name register $register_pins
}
dict set sinks $main_clock sram $sram_pins

# Measure every arrival and sort it by clock and level
set missing {}
set channel [open $reports/clock_arrival_$corner.rpt w]
dict for {clock_name kinds} $sinks {
  set arrivals($clock_name) {}
  set rise [sta::time_sta_ui [lindex [[lindex [get_clocks $clock_name] 0] waveform] 0]]
  dict for {kind pins} $kinds {
    foreach pin $pins {
      set name [get_full_name $pin]
      set time [arrival $pin $rise]
      if {$time eq ""} {
        lappend missing $name
        continue
      }
      set group $top
      if {[regexp {^([^/]+)/} $name -> instance] && $instance in $block_instances} { set group $instance }
      if {$kind eq "sram"} { set group srams }
      dict lappend arrivals($clock_name) $group $time
      puts $channel [format "%-9s %8.1f %s" $clock_name $time $name]
    }
  }
}
close $channel
result [expr {![llength $missing]}] "every clock pin has an arrival" "([llength $missing]: [lrange $missing 0 4])"

# Report each group, registers of both levels first, and write the insertion delay table
proc spread {times} {
  set times [lsort -real $times]
  list [lindex $times 0] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end]
}
set table [open $reports/insertion_delay_$corner.rpt w]
puts [format "%s: %-9s %-10s %7s %8s %8s %8s" $check clock group sinks min_ps mean_ps max_ps]
foreach clock_name $clock_names {
  set groups $arrivals($clock_name)
  set rows [list registers [concat {*}[dict values [dict remove $groups srams]]]]
  if {[dict exists $port_references $clock_name]} {
    lappend rows reference [dict get $port_references $clock_name]
  }
  if {[llength $block_instances]} {
    set tiles [dict filter $groups script {group times} { expr {$group in $block_instances} }]
    lappend rows $top [expr {[dict exists $groups $top] ? [dict get $groups $top] : {}}]
    lappend rows tiles [concat {*}[dict values $tiles]]
    foreach instance $block_instances {
      lappend rows $instance [expr {[dict exists $tiles $instance] ? [dict get $tiles $instance] : {}}]
    }
  }
  lappend rows srams [expr {[dict exists $groups srams] ? [dict get $groups srams] : {}}]
  foreach {group times} $rows {
    if {$group eq "reference"} {
      set figures [lmap key {count min mean max} { dict get $times $key }]
    } elseif {[llength $times]} {
      set figures [list [llength $times] {*}[spread $times]]
    } else {
      continue
    }
    puts [format "%s: %-9s %-10s %7d %8.1f %8.1f %8.1f" $check $clock_name $group {*}$figures]
    puts $table [format "%-7s %-9s %-10s %7d %8.1f %8.1f %8.1f" $corner $clock_name $group {*}$figures]
  }
}
close $table
puts "$check: insertion delay written to $reports/insertion_delay_$corner.rpt"

# Check that every tile holds the same registers
set main_arrivals $arrivals($main_clock)
if {[llength $block_instances]} {
  set counts [lsort -unique [lmap instance $block_instances {
    expr {[dict exists $main_arrivals $instance] ? [llength [dict get $main_arrivals $instance]] : 0}
  }]]
  result [expr {[llength $counts] == 1 && $counts > 0}] "every tile instance has the same registers" "($counts)"
}

# Check skew over all sinks
set all_times [concat {*}[dict values $main_arrivals]]
set register_times [concat {*}[dict values [dict remove $main_arrivals srams]]]
if {![llength $register_times] || ![dict exists $port_references $main_clock]} {
  result 0 "registers and a port reference on $main_clock found"
  finish
}
lassign [spread $all_times] low mean high
set skew [expr {$high - $low}]
result [expr {$skew <= $skew_limit_ps}] [format "%s skew %.1f ps over registers and SRAMs, at most %.0f ps" $main_clock $skew $skew_limit_ps]

# Check that the port reference is the mean over the top's own registers
set reference [dict get $port_references $main_clock]
set own_times [expr {[dict exists $main_arrivals $top] ? [dict get $main_arrivals $top] : {}}]
set own_mean [expr {[llength $own_times] ? [lindex [spread $own_times] 1] : "none"}]
result [expr {[llength $own_times] == [dict get $reference count] && abs($own_mean - [dict get $reference mean]) < 0.05}] \
  "$main_clock port reference over the [llength $own_times] registers of $top alone" \
  [format "(%d registers, mean %.1f ps)" [dict get $reference count] [dict get $reference mean]]

# Check the insertion delay at the port reference, and show the mean over both levels beside it
lassign [spread $register_times] low mean high
puts [format "%s: %s mean over the registers of both levels %.1f ps (%.1f to %.1f ps), not judged" $check $main_clock $mean $low $high]
set mean [dict get $reference mean]
set line [format "%s insertion delay %.1f ps at the port reference (%s)" $main_clock $mean [dict get $reference pin]]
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
