# Flat design of both levels at one corner

source [file join [file dirname [info script]] layout.tcl]

set top $::env(FLAT_TOP)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
file mkdir $reports
set_thread_count $::env(NUM_CORES)

# Check the inputs first
set netlists $::env(FLAT_NETLISTS)
need [lindex $netlists 0] "routed netlist of $top"
foreach netlist [lrange $netlists 1 end] {
  need $netlist "routed netlist of a block"
}
need $::env(FLAT_SPEF) "parasitics of $top"
if {[info exists ::env(FLAT_BLOCK_SPEF)] && $::env(FLAT_BLOCK_SPEF) ne ""} {
  need $::env(FLAT_BLOCK_SPEF) "parasitics of $::env(FLAT_BLOCK)"
}
need $::env(FLAT_SDC) "constraints of the $mode mode"
puts "$check: $top in the $mode mode at the $corner corner"

# Read one corner's libraries
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# Read and link the netlists of both levels
foreach netlist $netlists {
  read_verilog $netlist
}
link_design $top

# Read the top's parasitics, then the block's into each instance
read_spef $::env(FLAT_SPEF)
set block_instances {}
if {[info exists ::env(FLAT_BLOCK_SPEF)] && $::env(FLAT_BLOCK_SPEF) ne ""} {
  set block_instances [lsort [lmap cell [get_cells -hierarchical -filter "ref_name == $::env(FLAT_BLOCK)" *] { get_full_name $cell }]]
  puts "$check: [llength $block_instances] instances of $::env(FLAT_BLOCK): $block_instances"
  if {[llength $block_instances] != $::env(FLAT_BLOCK_COUNT)} {
    puts "$check: $::env(FLAT_BLOCK_COUNT) instances of $::env(FLAT_BLOCK) expected"
    puts "$check: FAIL"
    exit 1
  }
  foreach instance $block_instances {
    read_spef -path $instance $::env(FLAT_BLOCK_SPEF)
  }
}

# Check that every net with a load has parasitics
# A net that a SPEF leaves out would be timed with no wire at all. A driver
# with no load, such as an unused input port or an adder's unused carry
# output, has no delay to give, and the extraction may leave its net out. A
# report that can't be read fails the check.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set annotation_counts {}
set annotation_lists {unannotated {} {partially unannotated} {}}
set annotation_section ""
set annotation_unparsed {}
foreach line [split [string trim $annotation] \n] {
  set line [string trim $line]
  if {$line eq ""} continue
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count annotation_section]} {
    dict set annotation_counts $annotation_section $count
    puts "$check: parasitics: $line"
  } elseif {$annotation_section ne "" && [regexp {^\S+$} $line]} {
    dict lappend annotation_lists $annotation_section $line
  } else {
    lappend annotation_unparsed $line
  }
}
set annotation_read [expr {[dict exists $annotation_counts unannotated] && [dict exists $annotation_counts {partially unannotated}] && ![llength $annotation_unparsed]}]
foreach section {unannotated {partially unannotated}} {
  if {$annotation_read && [dict get $annotation_counts $section] != [llength [dict get $annotation_lists $section]]} {
    set annotation_read 0
  }
}
if {!$annotation_read} {
  puts "$check: parasitic annotation report not read ([llength $annotation_unparsed] unparsed lines: [lrange $annotation_unparsed 0 2])"
  puts "$check: FAIL"
  exit 1
}
set unloaded 0
set missing {}
foreach name [dict get $annotation_lists unannotated] {
  set object [get_pins -quiet $name]
  if {![llength $object]} { set object [get_ports -quiet $name] }
  if {![llength $object]} {
    lappend missing $name
    continue
  }
  set net [get_nets -quiet -of_objects $object]
  if {![llength $net]} {
    incr unloaded
    continue
  }
  set loads 0
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    if {[[$pins next] is_load]} { incr loads }
  }
  $pins finish
  if {$loads} { lappend missing $name } else { incr unloaded }
}
puts "$check: parasitics: $unloaded drivers without parasitics drive no load or have no net"
set partial [dict get $annotation_lists {partially unannotated}]
result [expr {![llength $missing] && ![llength $partial]}] "every net with a load has parasitics" \
  "(no parasitics: [llength $missing] drivers [lrange $missing 0 9]; partly annotated: [llength $partial] drivers [lrange $partial 0 9])"

# Take the port reference from the top's own registers
# The constraints source the sign-off helper, whose at_mean_arrival would count the tile registers in a flat read, and whose reference pin would move every budget to that pin's early or late arrival.
# After every file sourced while they are read, at_mean_arrival is pointed at port_reference again.
source [file join [file dirname [info script]] port_reference.tcl]
proc take_port_reference {args} {
  interp alias {} ::at_mean_arrival {} ::port_reference
}

# Read the constraints with the clock tree built
# The SDC takes its SRAM scaling from CORNER_ROLE, or from SIGNOFF_ROLE where that is set, so the corner of this session replaces both.
# Every clock-path slew limit that it sets is kept for the clock check.
unset -nocomplain ::env(SIGNOFF_ROLE)
set ::env(CORNER_ROLE) $corner
set ::clock_tree_built 1
set clock_slew_limits {}
rename ::set_max_transition ::plain_set_max_transition
proc ::set_max_transition {args} {
  if {"-clock_path" in $args} {
    lappend ::clock_slew_limits [lindex [lsearch -all -inline -not -glob $args -*] 0]
  }
  uplevel 1 [list ::plain_set_max_transition {*}$args]
}
rename ::set_input_delay ::plain_set_input_delay
rename ::set_output_delay ::plain_set_output_delay
proc ::set_input_delay {args} { uplevel 1 [list mean_port_delay ::plain_set_input_delay input {*}$args] }
proc ::set_output_delay {args} { uplevel 1 [list mean_port_delay ::plain_set_output_delay output {*}$args] }
trace add execution ::source leave take_port_reference
read_sdc $::env(FLAT_SDC)
trace remove execution ::source leave take_port_reference
rename ::set_max_transition {}
rename ::plain_set_max_transition ::set_max_transition
rename ::set_input_delay {}
rename ::set_output_delay {}
rename ::plain_set_input_delay ::set_input_delay
rename ::plain_set_output_delay ::set_output_delay

# Check that every clock got its reference from a register of the top
if {$reference_scope eq "all"} {
  puts "$check: port reference over every register, the blocks' too (FLAT_REFERENCE=all)"
} elseif {$reference_scope ne "top"} {
  result 0 "port reference scope top or all" "(FLAT_REFERENCE=$reference_scope)"
}
foreach clock_name $::env(FLAT_CLOCKS) {
  if {![dict exists $port_references $clock_name]} {
    result 0 "port reference of $clock_name" "(the constraints took none from the registers)"
    continue
  }
  set reference [dict get $port_references $clock_name]
  puts [format "%s: port reference of %s: mean %.1f ps over %d registers (%.1f to %.1f ps), pin %s at %.1f ps" $check $clock_name \
    {*}[lmap key {mean count min max pin arrival} { dict get $reference $key }]]
  result [expr {![in_block [dict get $reference pin]]}] "port reference of $clock_name at a register of $top"
}
