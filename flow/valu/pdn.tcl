# Top power grid

source flow/valu/load.tcl
read_db $::env(VALU_RESULTS)/2_floorplan.odb

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strap positions from the tile rows
# Inside a tile the current runs along its M5 supply pins, 0.12 um wide, to
# the nearest top M6 strap, and the drop there grows with the square of that
# run. So each tile gets four M6 strap pairs at an even pitch, with half a
# pitch at both of its ends, and the pitch divides the distance between the
# rows, so that both rows see the same pattern. Each M8 pair stands over an
# M6 pair, so the current goes from M8 to M6 through the vias of a
# single-track M7 strap rather than along it.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set row_bottoms {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "valu_lane"} {
    lappend row_bottoms [[$inst getBBox] yMin]
    set tile_height [[$inst getBBox] getDY]
  }
}
set row_bottoms [lsort -unique -integer $row_bottoms]
if {[llength $row_bottoms] != 2} { error "Grid: expected two tile rows, found bottoms at $row_bottoms" }
set row_distance [expr {[lindex $row_bottoms 1] - [lindex $row_bottoms 0]}]
set pairs_per_tile 4
set periods [expr {round(double($row_distance) / ($tile_height / double($pairs_per_tile)))}]
set m6_pitch [expr {$row_distance / $periods}]
if {$m6_pitch * $periods != $row_distance} { error "Grid: $periods M6 pitches do not span the rows' distance of $row_distance" }
set m6_width 0.544
set m8_width 1.6
# The M8 straps stand evenly, two pairs in each M6 pitch.
set m8_pair_spacing [expr {double($m6_pitch) / $dbu / 4 - $m8_width}]
set pair_separation [expr {$m8_width + $m8_pair_spacing}]
set m6_spacing [expr {$pair_separation - $m6_width}]
# Centre of the first ground strap, from the core's edge
set pair_centre [expr {[lindex $row_bottoms 0] + ($tile_height - ($pairs_per_tile - 1) * $m6_pitch) / 2}]
set ground_centre [expr {round($pair_centre - $pair_separation * $dbu / 2) - [$core yMin]}]
set ground_centre [expr {$ground_centre % $m6_pitch}]
set m6_pitch_um [expr {double($m6_pitch) / $dbu}]
set ground_centre_um [expr {double($ground_centre) / $dbu}]
puts [format "Grid: M6 pairs every %.3f um from %.3f um, %d pitches between the tile rows" $m6_pitch_um $ground_centre_um $periods]

# Core grid
# Rails on M1 and M2 feed M5 straps in the logic areas. The M6 pairs above
# cross tiles, spine and strips and take about a tenth of the M6 tracks, which
# the spine buses share. M7 straps are single tracks of the kept M7 grid, which
# bridge M6 to M8 without touching a free track. M8 and M9 carry the supply
# in: M8 pairs at half the M6 pitch, and M9 straps at the kit's largest width
# of 2 um, with a pair every 6.25 um, so that every 50 um of the feed grid
# holds eight of each net. The M9 straps are the block's supply pins.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch_um -offset $ground_centre_um
add_pdn_stripe -grid top -layer M7 -width 0.032 -spacing 0.032 -pitch 4.992 -offset 0 -snap_to_grid
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_pair_spacing -pitch [expr {$m6_pitch_um / 2}] -offset $ground_centre_um
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 5.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Cut pitches above M6
# Default via arrays between M6 and M7 and between M8 and M9 break the cut spacing of the kit's rules, so their cuts are spread.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SRAM grid
# M5 straps over each SRAM reach its M4 supply pins and the M6 straps above.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_64x256 fakeram_256x128} -halo 0.5
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Tile grid
# The tiles' supply pins are their M5 straps, joined from the M6 straps that cross them.
define_pdn_grid -name lane -voltage_domains CORE -macro -cells valu_lane
add_pdn_connect -grid lane -layers {M5 M6}

pdngen

# Lengthen the M7 straps past their end vias
# The grid ends each M7 strap at the far edge of its last M8 strap, 4 nm past the via's cut, and the kit asks for 11 nm of enclosure at the end. Each strap grows 16 nm at both ends.
set block [ord::get_db_block]
set m7 [[[ord::get_db] getTech] findLayer M7]
set die_top [[$block getDieArea] yMax]
set lengthened 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m7} continue
      set shape [$box getWireShapeType]
      set corners [list [$box xMin] [expr {max(0, [$box yMin] - 16)}] [$box xMax] [expr {min($die_top, [$box yMax] + 16)}]]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $m7 {*}$corners $shape
      incr lengthened
    }
  }
}
puts "Grid: $lengthened M7 straps lengthened at both ends"

# Resistance of the upper layers
# The kit's layer values stop at M7, and a drop analysis needs M8 and M9 too.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1

# Check the grid
check_power_grid -net VDD
check_power_grid -net VSS
source flow/valu/check_m7.tcl

write_db $::env(VALU_RESULTS)/3_pdn.odb
write_def $::env(VALU_RESULTS)/3_pdn.def
