# Read a gate patch into the layout
#
# A gate patch names its source nets by register pin, its gates by cell and
# pins, and the register pins that move to its nets (see eco/sb_hold_gates.tcl).
# gate_patch_read sources it and resolves every source net in the block.

# A register is found by its name up to the synthesis suffix, with the
# database's escapes taken off.
proc gate_patch_inst {key} {
  global gate_patch_registers
  if {![info exists gate_patch_registers]} {
    set gate_patch_registers [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
      dict lappend gate_patch_registers [string map {\\ {}} [lindex [split [$inst getName] \$] 0]] $inst
    }
  }
  if {![dict exists $gate_patch_registers $key]} { error "Gate patch: no register $key in the layout" }
  set insts [dict get $gate_patch_registers $key]
  if {[llength $insts] != 1} { error "Gate patch: [llength $insts] cells are named $key" }
  lindex $insts 0
}

proc gate_patch_read {file} {
  global eco_sources eco_gates eco_sinks gate_patch_nets
  source $file
  set gate_patch_nets [dict create]
  dict for {name source} $eco_sources {
    lassign $source key pin
    set iterm [[gate_patch_inst $key] findITerm $pin]
    if {$iterm eq "NULL"} { error "Gate patch: $key has no pin $pin" }
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "Gate patch: $key/$pin is on no net" }
    dict set gate_patch_nets $name $net
  }
  set outputs {}
  foreach gate $eco_gates {
    lassign $gate name cell pins output
    if {[dict exists $gate_patch_nets $output] || $output in $outputs} { error "Gate patch: net $output has two drivers" }
    lappend outputs $output
  }
  foreach gate $eco_gates {
    foreach {pin net} [lindex $gate 2] {
      if {![dict exists $gate_patch_nets $net] && $net ni $outputs} { error "Gate patch: net $net of [lindex $gate 0] has no driver" }
    }
  }
  foreach sink $eco_sinks {
    if {[lindex $sink 2] ni $outputs} { error "Gate patch: sink net [lindex $sink 2] has no driver" }
  }
  puts "Gate patch: [dict size $eco_sources] source nets, [llength $eco_gates] gates, [llength $eco_sinks] register pins moved"
}

# The layout net of a patch net, made on first use
proc gate_patch_net {name prefix} {
  global gate_patch_nets
  if {![dict exists $gate_patch_nets $name]} {
    dict set gate_patch_nets $name [odb::dbNet_create [ord::get_db_block] ${prefix}_$name]
  }
  dict get $gate_patch_nets $name
}

# Join a gate instance to its nets
proc gate_patch_connect {inst gate prefix} {
  lassign $gate name cell pins output
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "Gate patch: [$inst getName] has no pin $pin" }
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect [gate_patch_net $net $prefix]
  }
  set iterm [$inst findITerm Y]
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect [gate_patch_net $output $prefix]
}

# Move the register pins to their new nets; returns the old nets' names
proc gate_patch_sinks {prefix} {
  global eco_sinks
  set old {}
  foreach sink $eco_sinks {
    lassign $sink key pin net
    set iterm [[gate_patch_inst $key] findITerm $pin]
    lappend old [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect [gate_patch_net $net $prefix]
  }
  return $old
}
