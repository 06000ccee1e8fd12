# Top placement

source flow/valu/load.tcl
read_db $::env(VALU_RESULTS)/3_pdn.odb
if {$::env(VALU_LAYOUT_SETTINGS) ne ""} { source $::env(VALU_LAYOUT_SETTINGS) }
read_sdc $::env(VALU_FLOW_SDC)
source $::env(SET_RC_TCL)
set_dont_use $::env(VALU_DONT_USE)
set_routing_layers -signal M2-M7

# Thin out the cells at the mouths of the SRAM pair channels
# Every pin of a pair whose wire does not cross an SRAM on M6 leaves its channel at the top or the bottom. With cells packed there, global routing overflowed at both mouths, so blockages 10 um deep and 4 um wider than the channel on each side hold the cells there to a quarter of the rows. They steer global placement only, and go before legalization, which would find the tap cells under them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} { lappend srams $inst }
}
set mouth_blockages {}
foreach west $srams {
  if {[$west getOrient] ne "MY"} continue
  set west_box [$west getBBox]
  set east_left ""
  foreach east $srams {
    set box [$east getBBox]
    if {[$east getOrient] eq "R0" && [$box yMin] == [$west_box yMin] && [$box xMin] > [$west_box xMax] && ($east_left eq "" || [$box xMin] < $east_left)} {
      set east_left [$box xMin]
    }
  }
  if {$east_left eq ""} { error "no SRAM faces [$west getName] across its channel" }
  set left [expr {([$west_box xMax] - 4 * $dbu) / double($dbu)}]
  set right [expr {($east_left + 4 * $dbu) / double($dbu)}]
  set bottom [expr {[$west_box yMin] / double($dbu)}]
  set top [expr {[$west_box yMax] / double($dbu)}]
  lappend mouth_blockages [create_blockage -region [list $left [expr {$bottom - 10}] $right $bottom] -max_density 25]
  lappend mouth_blockages [create_blockage -region [list $left $top $right [expr {$top + 10}]] -max_density 25]
  lappend mouth_blockages [create_blockage -region [list $left $bottom $right $top] -max_density $::env(VALU_CHANNEL_DENSITY)]
}
puts "Placement: [llength $mouth_blockages] blockages in and at the mouths of the SRAM pair channels"

# Thin out the cells around the east pair
# The export buffer and its capture multiplexers sit at the east end of the spine, and every read bit of the eight SRAMs runs to them. Packed above and below the east pair, they left a track of overflow in gcells there, so blockages over the pair's width, from the SRAMs to the tile rows, hold the cells there to a share of the rows.
set east_left 0
set east_right 0
set sram_bottom 0
set sram_top 0
foreach sram $srams {
  set box [$sram getBBox]
  if {[$box xMax] > $east_right} {
    set east_right [$box xMax]
    set sram_bottom [$box yMin]
    set sram_top [$box yMax]
  }
}
foreach sram $srams {
  set box [$sram getBBox]
  if {[$box yMin] == $sram_bottom && [$box xMax] < $east_right && [$box xMax] > $east_left} { set east_left [$box xMin] }
}
set spine_bottom 0
set spine_top [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "valu_lane"} continue
  set box [$inst getBBox]
  if {[$box yMax] <= $sram_bottom} { set spine_bottom [expr {max($spine_bottom, [$box yMax])}] }
  if {[$box yMin] >= $sram_top} { set spine_top [expr {min($spine_top, [$box yMin])}] }
}
set region_left [expr {$east_left / double($dbu)}]
set region_right [expr {[[$block getDieArea] xMax] / double($dbu)}]
lappend mouth_blockages [create_blockage -region [list $region_left [expr {$spine_bottom / double($dbu)}] $region_right [expr {$sram_bottom / double($dbu)}]] -max_density $::env(VALU_EAST_DENSITY)]
lappend mouth_blockages [create_blockage -region [list $region_left [expr {$sram_top / double($dbu)}] $region_right [expr {$spine_top / double($dbu)}]] -max_density $::env(VALU_EAST_DENSITY)]
puts [format "Placement: east pair blockages from x = %.1f um, y = %.1f to %.1f and %.1f to %.1f um" $region_left [expr {$spine_bottom / double($dbu)}] [expr {$sram_bottom / double($dbu)}] [expr {$sram_top / double($dbu)}] [expr {$spine_top / double($dbu)}]]

# Place globally
puts "Placement: global placement"
global_placement -timing_driven -routability_driven -density $::env(VALU_PLACE_DENSITY)

# Place the spare cells, where the grade has them
# The grade's own placement steps go first, so that the spares serve the cells where those steps put them. They run again after the stitch, which moves cells.
if {[info exists ::env(SPARE_GATES)] && $::env(SPARE_GATES) ne ""} {
  if {[info exists ::env(VALU_PLACE_STEPS)] && $::env(VALU_PLACE_STEPS) ne ""} {
    source $::env(VALU_PLACE_STEPS)
  }
  puts "Placement: spare cells"
  source flow/spares.tcl
}

# Stitch the scan chains by location
puts "Placement: scan stitch"
source flow/valu/scan_stitch.tcl
global_placement -incremental -timing_driven -density $::env(VALU_PLACE_DENSITY)

# Take a grade's own placement steps, where it sets them
if {[info exists ::env(VALU_PLACE_STEPS)] && $::env(VALU_PLACE_STEPS) ne ""} {
  source $::env(VALU_PLACE_STEPS)
}

# Buffer the ports and repair slew and load
puts "Placement: port buffers and design repair"
estimate_parasitics -placement
buffer_ports
repair_design

# Repair setup with the placement estimate
puts "Placement: timing repair"
estimate_parasitics -placement
repair_timing -setup

# Legalize
puts "Placement: detailed placement"
foreach blockage $mouth_blockages {
  odb::dbBlockage_destroy $blockage
}
detailed_placement
check_placement
global_connect
estimate_parasitics -placement

write_db $::env(VALU_RESULTS)/4_place.odb
write_def $::env(VALU_RESULTS)/4_place.def

# Report timing at the slow corner
set stage 4_place
source flow/valu/report.tcl
