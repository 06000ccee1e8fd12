# Netlist and parasitics read back

set check netlist
source [file join [file dirname [info script]] .. targets layout.tcl]
set_thread_count $::env(NUM_CORES)

# Check the inputs first
set design $::env(NETLIST_TOP)
set netlist $::env(NETLIST)
set spef $::env(NETLIST_SPEF)
need $netlist "netlist of $design"
need $spef "parasitics of $design"
need $::env(NETLIST_ABSTRACT) "abstract of $design"
foreach file [concat $::env(NETLIST_LEFS) $::env(NETLIST_LIBS)] {
  need $file "LEF or Liberty file"
}
puts "$check: $design from $netlist with $spef, $::env(NETLIST_CORNER) libraries"

# Print the warnings and errors of a command's output, and return them
proc faults {output} {
  set found {}
  foreach line [split $output \n] {
    if {[regexp {^\s*\[?(WARNING|ERROR|Warning|Error)\M} $line]} {
      lappend found [string trim $line]
      puts "$::check:   [string trim $line]"
    }
  }
  return $found
}

# Read the kit, the macros and the netlist
foreach lef $::env(NETLIST_LEFS) {
  read_lef $lef
}
foreach lib $::env(NETLIST_LIBS) {
  read_liberty $lib
}
read_verilog $netlist

# Link with every message kept
# A cell that no library holds stops the link, and a pin that its cell
# lacks is only warned about and left out, so both are read from the output.
set link_failed [catch { tee -variable link_output [list link_design $design] } link_error]
set link_faults [faults $link_output]
if {$link_failed && ![llength $link_faults]} {
  lappend link_faults $link_error
}
result [expr {!$link_failed && ![llength $link_faults]}] "$design links with no missing cell, pin or port" \
  "([llength $link_faults] messages: [join [lrange $link_faults 0 2] {; }])"
if {$link_failed} {
  finish
}
set block [ord::get_db_block]

# Count the instances of each macro
set macros {}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict lappend macros [$master getName] [$inst getName]
  } else {
    incr cells
  }
}
set found [lmap {name insts} $macros { format "%d %s" [llength $insts] $name }]
puts "$check: $cells standard cells, macros: [expr {[llength $found] ? [join $found {, }] : "none"}]"
set wrong {}
dict for {name count} $::env(NETLIST_MACROS) {
  set found [expr {[dict exists $macros $name] ? [llength [dict get $macros $name]] : 0}]
  if {$found != $count} { lappend wrong "$found $name, not $count" }
}
dict for {name insts} $macros {
  if {![dict exists $::env(NETLIST_MACROS) $name]} { lappend wrong "[llength $insts] $name, not expected" }
}
set expected [join [lmap {name count} $::env(NETLIST_MACROS) { format "%d %s" $count $name }] {, }]
result [expr {![llength $wrong]}] "macros as expected ([expr {$expected eq "" ? "none" : $expected}])" "([join $wrong {, }])"

# Compare the ports with the abstract's signal pins
set channel [open $::env(NETLIST_ABSTRACT)]
set lef_pins {}
set supply_pins {}
set pin ""
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> pin]} {
    dict set lef_pins $pin 1
  } elseif {$pin ne "" && [regexp {^\s*USE\s+(POWER|GROUND)\s*;} $line]} {
    dict unset lef_pins $pin
    lappend supply_pins $pin
  } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} {
    set pin ""
  }
}
close $channel
set ports {}
foreach bterm [$block getBTerms] {
  dict set ports [$bterm getName] 1
}
set missing_ports [lmap name [dict keys $lef_pins] { expr {[dict exists $ports $name] ? [continue] : $name} }]
set missing_pins [lmap name [dict keys $ports] { expr {[dict exists $lef_pins $name] ? [continue] : $name} }]
puts "$check: [dict size $ports] ports in the netlist, [dict size $lef_pins] signal pins and supply pins [join $supply_pins {, }] in $::env(NETLIST_ABSTRACT)"
result [expr {[dict size $ports] > 0 && ![llength $missing_ports] && ![llength $missing_pins]}] "every port of $design a signal pin of its abstract and back" \
  "([llength $missing_ports] pins with no port: [lrange $missing_ports 0 4], [llength $missing_pins] ports with no pin: [lrange $missing_pins 0 4])"

# Read the parasitics with every message kept
set spef_failed [catch { tee -variable spef_output [list read_spef $spef] } spef_error]
set spef_faults [faults $spef_output]
if {$spef_failed} {
  lappend spef_faults $spef_error
}
result [expr {!$spef_failed && ![llength $spef_faults]}] "parasitics read with no unknown net, pin or instance" \
  "([llength $spef_faults] messages: [join [lrange $spef_faults 0 2] {; }])"

# List the drivers whose nets have no parasitics
proc listed {lists key} {
  expr {[dict exists $lists $key] ? [dict get $lists $key] : {}}
}
set work $::env(NETLIST_WORK)
file mkdir $work
set report $work/${design}_$::env(NETLIST_CORNER)_annotation.rpt
tee -file $report -quiet { report_parasitic_annotation -report_unannotated }
set channel [open $report]
set section ""
set counts {}
set drivers {}
while {[gets $channel line] >= 0} {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
    dict set counts $section $count
  } elseif {$section ne "" && [regexp {^\s+(\S+)\s*$} $line -> name]} {
    dict lappend drivers $section $name
  } elseif {[string trim $line] ne "" && ![string match "wrote *" $line]} {
    puts "$check: line not understood in $report: $line"
    set section unparsed
  }
}
close $channel
set parsed [expr {[dict exists $counts unannotated] && [dict exists $counts {partially unannotated}] && ![dict exists $drivers unparsed]}]
foreach section {unannotated {partially unannotated}} {
  if {$parsed && [llength [listed $drivers $section]] != [dict get $counts $section]} {
    puts "$check: $report counts [dict get $counts $section] $section drivers but lists [llength [listed $drivers $section]]"
    set parsed 0
  }
}
result $parsed "annotation report read" "($report)"
if {!$parsed} {
  finish
}
puts "$check: [dict get $counts unannotated] drivers without parasitics, [dict get $counts {partially unannotated}] partly annotated"

# Sort the unannotated nets by their pins
# A net without a load has no delay to give, and the extraction may leave it
# out. Every net with a load must have parasitics.
set excused {}
set missing {}
foreach name [listed $drivers unannotated] {
  set iterm [$block findITerm $name]
  if {$iterm ne "NULL"} {
    set net [$iterm getNet]
  } else {
    set bterm [$block findBTerm $name]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  }
  if {$net eq "NULL"} {
    dict lappend excused "pin on no net" $name
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] in {INPUT INOUT}} { incr loads }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {OUTPUT INOUT}} { incr loads }
  }
  if {$loads == 0} {
    dict lappend excused "no load on its net" $name
  } else {
    lappend missing [$net getName]
  }
}
dict for {reason pins} $excused {
  set owners {}
  foreach pin $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      dict incr owners port
    } elseif {[[[$iterm getInst] getMaster] isBlock]} {
      dict incr owners [[$iterm getInst] getName]
    } else {
      dict incr owners [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    }
  }
  puts "$check: excused, [llength $pins] drivers with no parasitics, $reason ([join [lmap {owner count} $owners { format "%s %d" $owner $count }] {, }])"
  puts "$check:   for example [join [lrange $pins 0 3] {, }]"
}
set partial [listed $drivers {partially unannotated}]
result [expr {![llength $missing]}] "every net with a driver and a load has parasitics" "([llength $missing] net[expr {[llength $missing] == 1 ? "" : "s"}]: [join [lrange $missing 0 9]])"
result [expr {![llength $partial]}] "no net partly annotated" "([llength $partial] drivers: [join [lrange $partial 0 9]])"

finish
