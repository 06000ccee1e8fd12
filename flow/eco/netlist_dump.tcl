# Netlist connectivity dump

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(VALU_MACRO_LEF)] {
  read_lef $lef
}
read_verilog $::env(DUMP_NETLIST)
link_design valu
set block [ord::get_db_block]

# Write one line for each port, cell and pin
set channel [open $::env(DUMP_FILE) w]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  puts $channel [list B [$bterm getName] [$bterm getIoType] [expr {$net eq "NULL" ? "" : [$net getName]}]]
}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  puts $channel [list I [$inst getName] [$master getName] [$master getType] [$master isSequential]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set mterm [$iterm getMTerm]
    puts $channel [list P [$mterm getName] [$mterm getIoType] [$net getName]]
  }
  incr cells
}
close $channel
puts "Netlist dump: $cells cells of $::env(DUMP_NETLIST) in $::env(DUMP_FILE)"
