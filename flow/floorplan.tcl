# Lane tile floorplan

source flow/load.tcl
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
read_verilog $::env(RESULTS_DIR)/1_synth.v
link_design $::env(DESIGN_NAME)
read_sdc_strict $::env(FLOW_SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Sum the synthesized cell area
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Take the frozen outline
# The outline is fixed by the specification, so a netlist change can't move the top's die. The core stops two rows short of the lane edge, so that the M5 pins there have room to turn before the M5 straps begin, and one row short of the north edge, so that the last rail and the strap ends stay inside the outline.
# It also stops one site short of the west and east edges, because rails that reach the outline become supply pins on M2.
set lane_margin 0.54
set north_margin 0.27
set side_margin 0.054
set width $::env(TILE_WIDTH)
set height $::env(TILE_HEIGHT)
set core_width [expr {$width - 2 * $side_margin}]
set core_top [expr {$height - $north_margin}]
set utilization [expr {100.0 * $cell_area / ($core_width * ($core_top - $lane_margin))}]
puts [format "Floorplan: cells %d, area %.1f um2, outline %s x %s um, starting utilization %.1f%%" \
  [llength [$block getInsts]] $cell_area $width $height $utilization]

# Stop on a netlist that no longer fits the outline
lassign $::env(TILE_UTILIZATION_BAND) least_utilization most_utilization
if {$utilization < $least_utilization || $utilization > $most_utilization} {
  error [format "Floorplan: starting utilization %.1f%% is outside %s to %s%% in the frozen outline" $utilization $least_utilization $most_utilization]
}

# Record the starting utilization
set channel [open $::env(REPORTS_DIR)/2_floorplan.rpt w]
puts $channel [format "synth_cells %d" [llength [$block getInsts]]]
puts $channel [format "synth_area_um2 %.3f" $cell_area]
puts $channel [format "outline_um %s %s" $width $height]
puts $channel [format "core_um %.3f %.3f %.3f %.3f" $side_margin $lane_margin [expr {$width - $side_margin}] $core_top]
puts $channel [format "starting_utilization_pct %.2f" $utilization]
close $channel

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $width $height] \
  -core_area [list $side_margin $lane_margin [expr {$width - $side_margin}] $core_top]
source $::env(MAKE_TRACKS)

# Find the pin tracks
# Pins sit on the kit's M4 tracks (y = 0.012 + 0.048k) and M5 tracks (x = 0.012 + 0.048k), at least 2 um from a corner.
set corner_gap [expr {2 * $dbu}]
set die [$block getDieArea]
set die_width [$die xMax]
set die_height [$die yMax]
set m4_tracks {}
foreach y [[$block findTrackGrid [$tech findLayer M4]] getGridY] {
  if {$y >= $corner_gap && $y <= $die_height - $corner_gap} { lappend m4_tracks $y }
}
set m5_tracks {}
foreach x [[$block findTrackGrid [$tech findLayer M5]] getGridX] {
  if {$x >= $corner_gap && $x <= $die_width - $corner_gap} { lappend m5_tracks $x }
}

# Collect ports by name, bits in ascending order
proc ports_named {block pattern} {
  set found {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp "^${pattern}(\\\[(\\d+)\\\])?\$" $name -> bit index]} {
      lappend found [list [expr {$bit eq "" ? 0 : $index}] $name]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

# Spread pins evenly over a list of tracks, centered
proc spread {pins tracks} {
  set step [expr {[llength $tracks] / [llength $pins]}]
  if {$step < 1} { error "[llength $pins] pins do not fit on [llength $tracks] tracks" }
  set first [expr {([llength $tracks] - $step * ([llength $pins] - 1)) / 2}]
  set placed {}
  set index $first
  foreach pin $pins {
    lappend placed $pin [lindex $tracks $index]
    incr index $step
  }
  return $placed
}

# Order the broadcast from south to north
# The uniform operand lies next to the lane edge, since it meets the register data at the operand multiplexers, and the controls lie above it.
set broadcast_fields {uniform b_sel b_swizzle b_negate b_absolute a_sel a_swizzle a_negate a_absolute opcode hold valid}
set west_pins {}
foreach field $broadcast_fields {
  set bits [ports_named $block bc_in_$field]
  if {![llength $bits]} { error "no port bc_in_$field" }
  lappend west_pins {*}$bits
}
if {[llength $west_pins] != [llength [ports_named $block {bc_in_\w+}]]} {
  error "the west edge does not hold every bc_in port"
}

# Put each scan input in the middle of its chain's band
# The chains are stitched in four bands of equal flop count from south to north, chain 0 lowest, so a chain enters and leaves the tile beside its own flops.
set scan_pins [ports_named $block scan_in]
set chain_count [llength $scan_pins]
set pin_count [expr {[llength $west_pins] + $chain_count}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set position [expr {int(($chain + 0.5) * $pin_count / $chain_count)}]
  set west_pins [linsert $west_pins $position [lindex $scan_pins $chain]]
}

# Place the west and east edges
# Each bc_out and scan_out pin takes the track of its twin on the west edge, so neighboring tiles connect pin to pin.
foreach {pin y} [spread $west_pins $m4_tracks] {
  set twin [string map {bc_in_ bc_out_ scan_in scan_out} $pin]
  set y_um [expr {double($y) / $dbu}]
  place_pin -pin_name $pin -layer M4 -location [list 0 $y_um] -force_to_die_boundary
  place_pin -pin_name $twin -layer M4 -location [list $width $y_um] -force_to_die_boundary
}
puts "Floorplan: [llength $west_pins] pins on each of the west and east edges"

# Order the lane edge from west to east
# Register data comes first, a 32-bit group for each bank and component with both banks of a component side by side, then the clock, reset and scan enable, then the result, which leaves from the last stages at the east.
set lane_pins {}
foreach component {0 1 2 3} {
  foreach bank {0 1} {
    set low [expr {32 * (4 * $bank + $component)}]
    for {set bit $low} {$bit < $low + 32} {incr bit} {
      lappend lane_pins "rf_rdata\[$bit\]"
    }
  }
}
lappend lane_pins core_rst_n core_clk scan_en
lappend lane_pins {*}[ports_named $block res_data]

# Place the lane edge
foreach {pin x} [spread $lane_pins $m5_tracks] {
  if {[$block findBTerm $pin] eq "NULL"} { error "no port $pin" }
  place_pin -pin_name $pin -layer M5 -location [list [expr {double($x) / $dbu}] 0] -force_to_die_boundary
}
puts "Floorplan: [llength $lane_pins] pins on the lane edge"

# Check that every port is placed
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} { error "port [$bterm getName] has no pin" }
}

# Place tap cells
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME)

# Swap in the scan flops
source flow/scan_swap.tcl

write_db $::env(RESULTS_DIR)/2_floorplan.odb
write_def $::env(RESULTS_DIR)/2_floorplan.def
