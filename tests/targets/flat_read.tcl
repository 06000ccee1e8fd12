# Flat design of both levels at one corner

source [file join [file dirname [info script]] layout.tcl]

set top $::env(FLAT_TOP)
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
need $::env(FLAT_SDC) "constraints"
puts "$check: $top at the $corner corner"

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
with_output_to_variable annotation { report_parasitic_annotation }
foreach line [split [string trim $annotation] \n] {
  puts "$check: parasitics: [string trim $line]"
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
read_sdc $::env(FLAT_SDC)
rename ::set_max_transition {}
rename ::plain_set_max_transition ::set_max_transition
