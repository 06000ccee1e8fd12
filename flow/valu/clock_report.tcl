# Top clock arrivals across both levels

# Read the tile's own insertion delay at each corner
set channel [open $::env(LANE_CLOCK)]
set tile_report [read $channel]
close $channel
set tile_insertion [dict create]
foreach corner $layout_corners {
  if {![regexp "corner $corner +min_ps +\[-0-9.\]+ +mean_ps +(\[-0-9.\]+)" $tile_report -> mean]} {
    error "no $corner mean insertion delay in $::env(LANE_CLOCK)"
  }
  dict set tile_insertion $corner $mean
}

# Collect the core_clk arrivals
# An arrival is taken midway between its early and late values, as the port budgets take it. A tile's registers count at its clock pin's arrival plus the tile's own insertion delay, and the SRAMs are listed apart.
set lines {}
foreach corner $layout_corners {
  set top {}
  set tiles {}
  set srams {}
  foreach pin [all_registers -clock core_clk -rise_clock core_clk -edge_triggered -clock_pins] {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "no clock arrival at [get_full_name $pin] at $corner"
    }
    set arrival [expr {($early + $late) / 2.0}]
    set master [get_property [get_cells -of_objects $pin] ref_name]
    switch -glob $master {
      valu_lane { lappend tiles [expr {$arrival + [dict get $tile_insertion $corner]}] }
      fakeram* { lappend srams $arrival }
      default { lappend top $arrival }
    }
  }
  if {![llength $top] || [llength $tiles] != 8 || [llength $srams] != 9} {
    error "found [llength $top] registers, [llength $tiles] tiles and [llength $srams] SRAMs on core_clk at $corner"
  }
  set all [lsort -real [concat $top $tiles]]
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set top_mean [expr {[tcl::mathop::+ {*}$top] / [llength $top]}]
  set tile_mean [expr {[tcl::mathop::+ {*}$tiles] / [llength $tiles]}]
  set srams [lsort -real $srams]
  lappend lines [format "corner %-5s registers %d min_ps %6.1f mean_ps %6.1f max_ps %6.1f skew_ps %5.1f top_mean_ps %6.1f tile_mean_ps %6.1f sram_ps %6.1f..%6.1f" \
    $corner [llength $all] [lindex $all 0] $mean [lindex $all end] [expr {[lindex $all end] - [lindex $all 0]}] \
    $top_mean $tile_mean [lindex $srams 0] [lindex $srams end]]
}

set channel [open $::env(VALU_REPORTS)/${stage}_clock.rpt w]
foreach line $lines {
  puts $channel $line
  puts "Clock arrivals: $line"
}
close $channel
