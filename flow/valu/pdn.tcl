# Top power grid

source flow/valu/load.tcl
read_db $::env(VALU_RESULTS)/2_floorplan.odb

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strap positions from the tiles' supply pins
# The drop analysis draws each tile's current from the middle of its M5 supply pins, which are 0.12 um wide, so the run from there to the nearest M6 strap sets most of the tile's drop at the top. An M6 pair therefore crosses each tile at the middle of its pins, with its two straps as close as the rules allow, and further pairs follow at a pitch that keeps them off the tile's lane edge. The pitch divides the distance between the middles of the two rows, so both rows, flipped or not, see the same pattern. M8 pairs stand at half that pitch, and every other one overlaps the M6 pair below it net by net, so the current drops from M8 to M6 through the via stack of a single-track M7 strap.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set middles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "valu_lane"} continue
  set pins [[$inst findITerm VDD] getBBox]
  lappend middles [expr {([$pins yMin] + [$pins yMax]) / 2}]
  set tile_height [[$inst getBBox] getDY]
}
set middles [lsort -unique -integer $middles]
if {[llength $middles] != 2} { error "Grid: expected the tiles' supply pins in two rows, found middles at $middles" }
set row_distance [expr {[lindex $middles 1] - [lindex $middles 0]}]
set m6_width 0.544
set m6_spacing 0.544
# Keep the pairs two pitches from the middle 2 um clear of the tile's edge,
# where the lane-edge pins are reached from the spine on M5 and M6.
set edge_clearance [expr {round(2.0 * $dbu)}]
set least_pitch [expr {($tile_height / 2 + $edge_clearance + round(($m6_width + $m6_spacing / 2) * $dbu)) / 2.0}]
set periods [expr {int(floor($row_distance / $least_pitch))}]
set m6_pitch [expr {2 * round($row_distance / (2.0 * $periods))}]
set m8_width 2.0
set m8_spacing 1.0
set m6_ground [expr {([lindex $middles 0] - round(($m6_width + $m6_spacing) * $dbu / 2) - [$core yMin]) % $m6_pitch}]
set m8_ground [expr {([lindex $middles 0] - round(($m8_width + $m8_spacing) * $dbu / 2) - [$core yMin]) % ($m6_pitch / 2)}]
set m6_pitch_um [expr {double($m6_pitch) / $dbu}]
set m6_ground_um [expr {double($m6_ground) / $dbu}]
set m8_ground_um [expr {double($m8_ground) / $dbu}]
puts [format "Grid: M6 pairs every %.3f um from %.3f um, %d pitches between the rows' pin middles, %d nm off at the upper row" \
  $m6_pitch_um $m6_ground_um $periods [expr {$row_distance - $periods * $m6_pitch}]]

# Core grid
# Rails on M1 and M2 feed M5 straps in the logic areas. The M6 pairs above
# cross tiles, spine and strips and take about a tenth of the M6 tracks, which
# the spine buses share. M7 straps are single tracks of the kept M7 grid, a
# pair every 2.496 um, which bridge M6 to M8 without touching a free track.
# M8 and M9 carry the supply in at the kit's largest width of 2 um: M8 pairs at
# half the M6 pitch, and M9 pairs every 6.25 um, so that every 50 um of the
# feed grid holds eight straps of each net. The M9 straps are the block's
# supply pins.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch_um -offset $m6_ground_um
add_pdn_stripe -grid top -layer M7 -width 0.032 -spacing 0.032 -pitch 2.496 -offset 0 -snap_to_grid
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch [expr {$m6_pitch_um / 2}] -offset $m8_ground_um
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

# Trim the straps and the supply pins to the die
# A few M5 straps and every M9 strap end up to 23 nm past the die's edge, and the M9 pins with them, which the abstract would carry out to the parent.
set die [$block getDieArea]
proc trimmed {box die} {
  list [expr {max([$box xMin], [$die xMin])}] [expr {max([$box yMin], [$die yMin])}] \
    [expr {min([$box xMax], [$die xMax])}] [expr {min([$box yMax], [$die yMax])}]
}
proc outside {box die} {
  expr {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]}
}
set trimmed_count 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ni {M5 M6 M8 M9} || ![outside $box $die]} continue
      set layer [$box getTechLayer]
      set shape [$box getWireShapeType]
      set corners [trimmed $box $die]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $layer {*}$corners $shape
      incr trimmed_count
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set shapes {}
      set cut 0
      foreach box [$bpin getBoxes] {
        lappend shapes [list [$box getTechLayer] [trimmed $box $die]]
        if {[outside $box $die]} { set cut 1 }
      }
      if {!$cut} continue
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create $bterm]
      foreach shape $shapes { odb::dbBox_create $bpin [lindex $shape 0] {*}[lindex $shape 1] }
      $bpin setPlacementStatus $status
      incr trimmed_count
    }
  }
}
puts "Grid: $trimmed_count straps and pins trimmed to the die"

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
