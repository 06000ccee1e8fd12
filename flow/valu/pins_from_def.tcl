# Top pins from a routed layout

# Place every signal pin where a routed layout of the same outline has it,
# so that a parent takes either layout without moving a wire. The supply pins
# come from the grid, which draws them in the same places.
set pin_def $::env(VALU_PIN_DEF)
set def_file [open $pin_def r]
set text [read $def_file]
close $def_file

# Check the outline
if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> die_x0 die_y0 die_x1 die_y1]} {
  error "no DIEAREA in $pin_def"
}
set die [$block getDieArea]
if {[list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] ne [list $die_x0 $die_y0 $die_x1 $die_y1]} {
  error "the outline of $pin_def differs from this floorplan's"
}
if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> def_dbu] || $def_dbu != $dbu} {
  error "$pin_def is not in [format %d $dbu] units a micron"
}

# Read the PINS section
set start [string first "\nPINS " $text]
set end [string first "\nEND PINS" $text]
if {$start < 0 || $end < 0} {
  error "no PINS section in $pin_def"
}
set pins_text [string range $text $start $end]

# Place each signal pin
set placed 0
foreach entry [regexp -all -inline {\n +- [^;]*;} $pins_text] {
  if {![regexp {^\s*- (\S+) \+ NET \S+.*\+ USE SIGNAL} $entry -> name]} continue
  if {![regexp {LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer_name x0 y0 x1 y1]} {
    error "pin $name in $pin_def has no shape"
  }
  if {![regexp {(PLACED|FIXED) \( (-?\d+) (-?\d+) \) N} $entry -> status x y]} {
    error "pin $name in $pin_def is not placed, or not in orientation N"
  }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "pin $name of $pin_def is not a port of this netlist"
  }
  set layer [$tech findLayer $layer_name]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
  $bpin setPlacementStatus PLACED
  incr placed
}

# Check that every signal port has its pin
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  error "[llength $missing] ports have no pin in $pin_def: [lrange $missing 0 9]"
}
puts "Floorplan: $placed pins placed as in $pin_def"
