# Frozen outline

set check outline
source [file join [file dirname [info script]] layout.tcl]

# Set the specification's outlines, width and height in um
set outlines {
  valu_lane {66.528 51.84}
  valu      {367.632 231.12}
}

set block [read_layout $::env(TARGET_DB)]
set dbu [$block getDbUnitsPerMicron]
set design [$block getName]
if {![dict exists $outlines $design]} {
  puts "$check: no frozen outline for $design"
  puts "$check: FAIL"
  exit 1
}

# Check the die
lassign [dict get $outlines $design] width height
set die [$block getDieArea]
puts "$check: $design die [um [$die dx]] x [um [$die dy]] um at ([um [$die xMin]], [um [$die yMin]])"
result [expr {[$die xMin] == 0 && [$die yMin] == 0}] "$design die at the origin"
result [expr {[$die dx] == round($width * $dbu) && [$die dy] == round($height * $dbu)}] \
  "$design die is the frozen $width x $height um" "([um [$die dx]] x [um [$die dy]] um)"

# Check the tile abstract that the top places
if {$design eq "valu"} {
  lassign [dict get $outlines valu_lane] width height
  set master [[ord::get_db] findMaster valu_lane]
  if {$master eq "NULL"} {
    result 0 "the top holds the tile abstract valu_lane"
  } else {
    result [expr {[$master getWidth] == round($width * $dbu) && [$master getHeight] == round($height * $dbu)}] \
      "tile abstract is the frozen $width x $height um" "([um [$master getWidth]] x [um [$master getHeight]] um)"
  }
}

finish
