# Hand-off constraints on a parent

set check sdc
source [file join [file dirname [info script]] parent.tcl]
set sdc $::env(HANDOFF_SDC)
set_thread_count $::env(NUM_CORES)

# Load the model in a parent with the block's ports
need $::env(MODEL_LIB) "timing model"
need $sdc "constraints"
puts "$check: $sdc on a parent of $::env(MODEL_LIB)"
foreach lib $::env(CELL_LIBS) {
  read_liberty $lib
}
read_liberty $::env(MODEL_LIB)
write_parent $::env(MODEL_NETLIST) $::env(SDC_WORK)/valu_parent.v
read_verilog $::env(SDC_WORK)/valu_parent.v
link_design valu_parent

# Read the constraints and keep every message
set failed [catch { with_output_to_variable messages { read_sdc $sdc } } error]
set faults [lsearch -all -inline -regexp [split $messages \n] {\[(WARNING|ERROR)}]
if {$failed} { lappend faults $error }
foreach fault [lrange $faults 0 9] {
  puts "$check:   $fault"
}
result [expr {![llength $faults]}] "loads with no missing object, warning or error" "([llength $faults])"

# Count what the file carries
set channel [open $sdc]
set text [read $channel]
close $channel
set kinds {create_clock set_clock_uncertainty set_propagated_clock set_input_delay set_output_delay
  set_case_analysis set_max_delay set_false_path set_multicycle_path set_driving_cell set_load set_timing_derate}
foreach kind $kinds {
  puts [format "%s: %-22s %6d" $check $kind [regexp -all -line "^$kind " $text]]
}
result [expr {[regexp -all -line {^set_timing_derate } $text] == 0}] "carries no derate, which the model already holds"

# Check that the block's clocks are defined
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
result [expr {$clocks eq {core_clk fab_clk}}] "defines core_clk and fab_clk" "($clocks)"

# Check that every data port has a delay, a bound of its own or a constant
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set given {}
foreach {-> kind names} [regexp -all -inline -line {^(set_input_delay|set_output_delay|set_case_analysis) .*\[get_ports \{([^\}]*)\}\]$} $text] {
  foreach name $names {
    dict set given $name 1
  }
}
foreach {-> names} [regexp -all -inline {set_max_delay[^\n]*\\?\n?\s*-from \[get_ports \{([^\}]*)\}\]} $text] {
  foreach name $names {
    dict set given $name 1
  }
}
set open_ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name ni $clock_ports && ![dict exists $given $name]} { lappend open_ports $name }
}
result [expr {![llength $open_ports]}] "a delay, a bound or a constant on every data port" "([llength $open_ports]: [lrange $open_ports 0 4])"

finish
