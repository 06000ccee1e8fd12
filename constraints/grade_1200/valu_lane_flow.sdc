# Lane tile, layout, 1,200 MHz grade

source [file join [file dirname [info script]] valu_lane_func.sdc]

# Scan enable left free
# The functional mode holds scan_en at 0, which would leave its net without buffers and its paths to the scan flops and clock gates without repair. The layout times it as the shift mode does, at the functional period.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_arrival -max 400 [get_ports scan_en]
set_input_delay {*}$core_arrival -min 0 [get_ports scan_en]

# Feed-through budget
# The specification gives each feed-through from bc_in to bc_out 80 ps from pin to pin at most, and 18 ps at least (the -10 ps minimum input and the hold uncertainty). Both port budgets count from the same reference register, whose clock the layout's timer takes at its late arrival on one side of a path and its early arrival on the other, so it would read every feed-through 30 to 40 ps short of the budget and repair on the difference, for setup at the slow corner and hold at the fast one. Once the tree is built, the layout counts the output budget from the arrival that starts the input budget: the late one at the slow corner for setup, the early one at the fast corner for hold. The arrivals depend on the clock wires, so they are taken again whenever the session estimates or reads them.
proc ::reference_arrival {pin corner side} {
  set scenes [lmap scene [sta::scenes] { $scene name }]
  set scene [lindex $scenes 0]
  if {$corner in $scenes} { set scene $corner }
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  set head "(core_clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    error "feed-through budget: no arrival of core_clk at [get_full_name $pin]"
  }
  return [set $side]
}
proc ::feedthrough_budget {args} {
  set reference [get_pins $::feedthrough_reference]
  set late [::reference_arrival $reference slow late]
  set early [::reference_arrival $reference fast early]
  set_output_delay -clock core_clk -network_latency_included -max [expr {250 - $late}] [get_ports {bc_out_*}]
  set_output_delay -clock core_clk -network_latency_included -min [expr {0 - $early}] [get_ports {bc_out_*}]
  puts "Feed-through budget: output budget counted from [get_full_name $reference], late [format %.2f $late] ps, early [format %.2f $early] ps"
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set ::feedthrough_reference [get_full_name [get_pins [lindex $core_arrival end]]]
  ::feedthrough_budget
  foreach command {estimate_parasitics read_spef} {
    if {[lsearch -exact [trace info execution $command] {leave ::feedthrough_budget}] < 0} {
      trace add execution $command leave ::feedthrough_budget
    }
  }
}
