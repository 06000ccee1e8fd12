# Top power grid

source flow/valu/load.tcl
read_db $::env(VALU_RESULTS)/2_floorplan.odb

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on M1 and M2 feed M5 straps in the logic areas. The M6 straps cross tiles, spine and strips at a wide pitch, because the spine buses need about two thirds of the M6 tracks over the die's height. M7 straps are single tracks of the kept M7 grid, which bridge M6 to M8 without touching a free track. M8 and M9 carry the supply in, and the M9 straps are the block's supply pins.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 4.32
add_pdn_stripe -grid top -layer M7 -width 0.032 -spacing 0.032 -pitch 4.992 -offset 0 -snap_to_grid
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 25.0 -offset 5.0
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
