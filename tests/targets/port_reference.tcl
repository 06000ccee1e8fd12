# Port reference of a flat read

set port_references {}
set reference_scope top
if {[info exists ::env(FLAT_REFERENCE)] && $::env(FLAT_REFERENCE) ne ""} { set reference_scope $::env(FLAT_REFERENCE) }

# Get a clock pin's arrival after the clock's rising edge, midway between its early and late values
proc arrival {pin rise} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} { return {} }
  expr {($early + $late) / 2.0 - $rise}
}

# Tell whether a cell lies inside one of the block instances
proc in_block {cell_name} {
  expr {[regexp {^([^/]+)/} $cell_name -> instance] && $instance in $::block_instances}
}

# Give the reference words of at_mean_arrival from the top's own rising-edge registers
# The words carry the registers' mean arrival, which the port delay commands below add or take away. The register nearest the mean is noted for the reports.
# The registers inside the block instances are left out with the SRAMs and clock gates, as the top-level sign-off
# sees blocks and SRAMs as macros. FLAT_REFERENCE=all counts the block registers too, for the broken-input run only.
proc port_reference {clock_name} {
  foreach clock [all_clocks] {
    if {![$clock is_virtual] && ![$clock is_propagated]} { set_propagated_clock $clock }
  }
  set rise [sta::time_sta_ui [lindex [[lindex [get_clocks $clock_name] 0] waveform] 0]]

  # Measure the sinks of the clock
  set times {}
  foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set cell_name [get_full_name $cell]
    if {[get_property $cell is_macro] || [string match fakeram* [get_property $cell ref_name]]} continue
    if {$::reference_scope ne "all" && [in_block $cell_name]} continue
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
    set time [arrival $pin $rise]
    if {$time ne ""} { lappend times [list $time [get_full_name $pin] $pin] }
  }
  if {![llength $times]} { return [list -clock $clock_name] }

  # Take the register nearest the mean, the first by name where two are equally near
  set values [lmap entry $times { lindex $entry 0 }]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set ranked [lmap entry $times { list [expr {abs([lindex $entry 0] - $mean)}] {*}$entry }]
  lassign [lindex [lsort -real -index 0 [lsort -index 2 $ranked]] 0] offset time pin_name pin
  dict set ::port_references $clock_name [dict create mean $mean count [llength $values] \
    min [tcl::mathfunc::min {*}$values] max [tcl::mathfunc::max {*}$values] pin $pin_name arrival $time]
  list -clock $clock_name -mean_arrival $mean
}

# Count a port delay from the mean arrival
# A delay given against a reference pin is counted from that pin's early or late arrival, whichever is worse for the check, and the timer credits the common clock path on top. The budgets count from the mean, so the mean is added to an input delay and taken from an output delay, and the delay is given against the clock's edge.
proc mean_port_delay {command direction args} {
  set words {}
  set mean ""
  set delay_found 0
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    if {$word eq "-mean_arrival"} {
      set mean [lindex $args [incr index]]
      continue
    }
    if {$word in {-clock -reference_pin}} {
      lappend words $word [lindex $args [incr index]]
      continue
    }
    if {!$delay_found && [string is double -strict $word]} {
      set delay_found 1
      set delay_index [llength $words]
    }
    lappend words $word
  }
  if {$mean ne ""} {
    if {!$delay_found} { error "$command: no delay value in $args" }
    set delay [lindex $words $delay_index]
    set shifted [expr {$direction eq "input" ? $delay + $mean : $delay - $mean}]
    lset words $delay_index $shifted
  }
  uplevel 1 [list $command {*}$words]
}
