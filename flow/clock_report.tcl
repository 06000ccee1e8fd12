# Tile insertion delay

# Collect each register's clock arrival at each corner
# An arrival is taken midway between its early and late values, as the port budgets take it, and only rising-edge registers count, so the lockup latches are left out.
set clock_pins [all_registers -rise_clock core_clk -edge_triggered -clock_pins]
set insertion_lines {}
foreach corner $layout_corners {
  set arrivals {}
  foreach pin $clock_pins {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      lappend arrivals [expr {($early + $late) / 2.0}]
    }
  }
  if {[llength $arrivals] != [llength $clock_pins]} {
    error "clock arrivals found at [llength $arrivals] of [llength $clock_pins] registers at $corner"
  }
  set arrivals [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  lappend insertion_lines [format "corner %-5s min_ps %6.1f mean_ps %6.1f max_ps %6.1f skew_ps %5.1f" \
    $corner [lindex $arrivals 0] $mean [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}

# Write the figures for the top's tree
set channel [open $::env(REPORTS_DIR)/clock_insertion.rpt w]
puts $channel "stage $insertion_stage"
puts $channel "clock core_clk"
puts $channel "registers [llength $clock_pins]"
foreach line $insertion_lines {
  puts $channel $line
  puts "Insertion delay: $line"
}
close $channel
