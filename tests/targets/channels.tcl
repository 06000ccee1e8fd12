# Channels between tiles

set check channels
source [file join [file dirname [info script]] layout.tcl]

# Set the specification's limit
set channel_limit_um 10.0

set block [read_layout $::env(TARGET_DB)]
set dbu [$block getDbUnitsPerMicron]
set tiles [find_tiles $block]
if {[dict size $tiles] != 8} {
  puts "$check: found [dict size $tiles] tiles u_lane0 to u_lane7 of valu_lane, not 8"
  puts "$check: FAIL"
  exit 1
}

# Check each row, west to east
# The upper row holds lanes 0 to 3 at R0 and the lower row lanes 4 to 7 flipped (MX).
foreach {row first orientation} {upper 0 R0 lower 4 MX} {
  set row_y [[[dict get $tiles $first] getBBox] yMin]
  for {set lane $first} {$lane < $first + 4} {incr lane} {
    set inst [dict get $tiles $lane]
    set box [$inst getBBox]
    result [expr {[$inst getOrient] eq $orientation && [$box yMin] == $row_y}] \
      "u_lane$lane at ([um [$box xMin]], [um [$box yMin]]) um, $orientation in the $row row" \
      "([$inst getOrient], row at y [um $row_y] um)"
    if {$lane == $first} continue
    set west [[dict get $tiles [expr {$lane - 1}]] getBBox]
    set gap [expr {[$box xMin] - [$west xMax]}]
    result [expr {$gap > 0 && $gap <= round($channel_limit_um * $dbu)}] \
      "channel u_lane[expr {$lane - 1}] to u_lane$lane [um $gap] um, at most $channel_limit_um um"
  }
}

# Check that each lower tile stands under the upper tile of its column
for {set lane 0} {$lane < 4} {incr lane} {
  set upper [[dict get $tiles $lane] getBBox]
  set lower [[dict get $tiles [expr {$lane + 4}]] getBBox]
  result [expr {[$lower xMin] == [$upper xMin] && [$lower xMax] == [$upper xMax]}] \
    "u_lane[expr {$lane + 4}] in the column of u_lane$lane" "(x [um [$lower xMin]] against [um [$upper xMin]] um)"
  result [expr {[$lower yMax] <= [$upper yMin]}] "u_lane[expr {$lane + 4}] below u_lane$lane" \
    "(top [um [$lower yMax]] against bottom [um [$upper yMin]] um)"
}

finish
