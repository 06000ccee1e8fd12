# Parent design around the block

source [file join [file dirname [info script]] .. targets layout.tcl]

# Write a parent that holds the block once as u_valu, with a port of the
# same name and width for each of its ports, from the block's netlist
proc write_parent {netlist file} {
  need $netlist "netlist of the block"
  set channel [open $netlist]
  set text [read $channel 200000]
  close $channel
  if {![regexp {module\s+valu\s*\(([^;]*)\);} $text -> names]} {
    puts "$::check: no module valu in $netlist"
    puts "$::check: FAIL"
    exit 1
  }
  set declarations {}
  set connections {}
  foreach name [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $names] {
    if {![regexp "\\n\\s*(input|output|inout)\\s*(\\\[\[0-9\]+:\[0-9\]+\\\])?\\s*$name\\s*;" $text -> direction range]} {
      puts "$::check: no declaration of port $name in $netlist"
      puts "$::check: FAIL"
      exit 1
    }
    lappend declarations "  $direction $range $name;"
    lappend connections "    .$name\($name\)"
  }
  set channel [open $file w]
  puts $channel "module valu_parent ([join [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $names] {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  valu u_valu (\n[join $connections ",\n"]\n  );"
  puts $channel "endmodule"
  close $channel
  puts "$::check: parent with [llength $connections] ports written to $file"
}
