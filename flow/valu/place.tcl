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

# Place globally
puts "Placement: global placement"
global_placement -timing_driven -routability_driven -density $::env(VALU_PLACE_DENSITY)

# Stitch the scan chains by location
puts "Placement: scan stitch"
source flow/valu/scan_stitch.tcl
global_placement -incremental -timing_driven -density $::env(VALU_PLACE_DENSITY)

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
