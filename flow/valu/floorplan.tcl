# Top floorplan

source flow/valu/load.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(VALU_MACRO_LEF)] {
  read_lef $lef
}
read_verilog $::env(VALU_RESULTS)/1_synth.v
link_design valu
read_sdc $::env(VALU_FLOW_SDC)
set_dont_use $::env(VALU_DONT_USE)

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]

# Round a length in microns up or down to a step, in database units
proc up {length step} {
  set unit [expr {round($step * $::dbu)}]
  expr {int(ceil(round($length * $::dbu) / double($unit))) * $unit}
}
proc down {length step} {
  set unit [expr {round($step * $::dbu)}]
  expr {int(floor(round($length * $::dbu) / double($unit))) * $unit}
}
proc um {length} {
  format %.3f [expr {double($length) / $::dbu}]
}

# Find the macros by their masters
# Tiles are u_lane0 to u_lane7, register SRAMs u_rf_b<bank>_<component>, and the uniform SRAM the only fakeram_256x128.
set tiles {}
set register_srams {}
set uniform_srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "valu_lane" && [regexp {u_lane(\d)} $name -> lane]} {
    dict set tiles $lane $inst
  } elseif {$master eq "fakeram7_64x256" && [regexp {u_rf_b([01])_([xyzw])} $name -> bank component]} {
    dict set register_srams [string first $component xyzw] $bank $inst
  } elseif {$master eq "fakeram_256x128"} {
    lappend uniform_srams $inst
  } elseif {[[$inst getMaster] isBlock]} {
    error "macro $name of $master has no place in the floorplan"
  }
}
if {[dict size $tiles] != 8} { error "found [dict size $tiles] tiles, not 8" }
if {[llength [concat {*}[dict values $register_srams]]] != 16} { error "found no pair of register SRAMs for every component" }
if {[llength $uniform_srams] != 1} { error "found [llength $uniform_srams] uniform SRAMs, not 1" }
set uniform_sram [lindex $uniform_srams 0]

# Read the macro sizes
set tile_master [[dict get $tiles 0] getMaster]
set register_master [[dict get $register_srams 0 0] getMaster]
set uniform_master [$uniform_sram getMaster]
set tile_width [$tile_master getWidth]
set tile_height [$tile_master getHeight]
set register_width [$register_master getWidth]
set register_height [$register_master getHeight]
set uniform_width [$uniform_master getWidth]
set uniform_height [$uniform_master getHeight]
if {$tile_height % round(2.16 * $dbu) || $tile_width % round(0.432 * $dbu)} {
  error "tile outline [um $tile_width] x [um $tile_height] is off the 0.432 x 2.16 um grid"
}

# Channels and strips
# Tile origins step in 0.432 um (sites and M5 tracks), so the channel between tiles is the largest such step within 10 um. Each SRAM pair faces across a 10 um channel, and the uniform SRAM's pins across one as wide.
set channel [down 10.0 0.432]
set pair_channel [up 10.0 0.432]
set port_band [up 4.32 0.432]
set east_strip [up 15.0 0.432]
set least_east_strip 8.0
set least_west_strip [up 10.0 0.432]
set least_pair_gap [up 4.32 0.432]
set halo 2.0

# Columns
# Tile k and SRAM pair k share a column centre, and the pairs step with the tiles unless they are wider.
set tile_pitch [expr {$tile_width + $channel}]
set pair_width [expr {2 * $register_width + $pair_channel}]
set pair_pitch [expr {max($tile_pitch, $pair_width + $least_pair_gap)}]
set first_pair_left [up [um [expr {$port_band + $uniform_width + $pair_channel}]] 0.432]
set centre [expr {max($first_pair_left + $pair_width / 2 + 3 * $pair_pitch / 2, $least_west_strip + $tile_width / 2 + 3 * $tile_pitch / 2)}]
set first_tile_left [up [um [expr {$centre - 3 * $tile_pitch / 2 - $tile_width / 2}]] 0.432]
set centre [expr {$first_tile_left + $tile_width / 2 + 3 * $tile_pitch / 2}]
set least_die_width [up [um [expr {max($centre + 3 * $tile_pitch / 2 + $tile_width / 2, $centre + 3 * $pair_pitch / 2 + $pair_width / 2) + $east_strip}]] 0.432]

# Take the frozen outline
# The die is fixed by the specification, which derives it from the tile outline, the channels and the aspect. Stop if the columns need more.
set die_width [expr {round($::env(VALU_DIE_WIDTH) * $dbu)}]
set die_height [expr {round($::env(VALU_DIE_HEIGHT) * $dbu)}]
if {$least_die_width > $die_width} {
  error "Floorplan: the columns need [um $least_die_width] um, more than the frozen width of [um $die_width] um"
}

# Rows and spine
# The lower row is flipped (MX), so its origin is 24 nm above the M4 grid and its pins, mirrored, land on the top's tracks. The upper row's origin is on the 2.16 um grid, shared by rows and M4 tracks.
set lower_row_y 24
set least_spine [expr {max($uniform_height, $register_height) + round(4 * $halo * $dbu)}]
set upper_row_y [expr {$die_height - $tile_height}]
if {$upper_row_y % round(2.16 * $dbu)} {
  error "Floorplan: the upper row at [um $upper_row_y] um is off the 2.16 um grid"
}
if {$upper_row_y - $lower_row_y - $tile_height < $least_spine} {
  error "Floorplan: the spine is less than the [um $least_spine] um that the SRAMs and their halos need"
}
set spine_bottom [expr {$lower_row_y + $tile_height}]
set spine_top $upper_row_y
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
puts "Floorplan: tile [um $tile_width] x [um $tile_height] um, channel [um $channel] um, spine [um [expr {$spine_top - $spine_bottom}]] um"
puts "Floorplan: die [um $die_width] x [um $die_height] um, aspect [format %.2f [expr {double($die_width) / $die_height}]]"

# Keep the rows 2.16 um off the west and east edges
# The ports stand two tracks apart on those edges, over a thousand on each. With rows and straps up to the edge, the router met the rails' vias, the M6 straps and the port cells under the pins and left over 400 violations there.
set pin_margin [up 2.16 0.054]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 [um $die_width] [um $die_height]] \
  -core_area [list [um $pin_margin] 0 [um [expr {$die_width - $pin_margin}]] [um $die_height]]
source $::env(MAKE_TRACKS)

# Keep every third M7 track free
# The GPU's texture-return buses run over the block on every third M7 track. Those tracks are taken out of the M7 grid, which keeps two patterns of a 0.192 um step. Global routing then counts two tracks in three, and the grid's M7 straps, snapped to tracks, miss the free ones. The M7 check after the grid and after global routing fails on any shape over a free track.
set m7 [$tech findLayer M7]
set m7_grid [$block findTrackGrid $m7]
set m7_count [expr {$die_width / 192 + 1}]
set m7_rows [$m7_grid getGridY]
odb::dbTrackGrid_destroy $m7_grid
set m7_grid [odb::dbTrackGrid_create $block $m7]
$m7_grid addGridPatternX 16 $m7_count 192
$m7_grid addGridPatternX 80 $m7_count 192
$m7_grid addGridPatternY 16 [llength $m7_rows] 64

# Place the tiles
# The upper row stands at R0 with its lane edge facing south, the lower row flipped (MX) so that it faces north, each west to east.
dict for {lane tile} $tiles {
  set column [expr {$lane % 4}]
  set x [expr {$first_tile_left + $column * $tile_pitch}]
  if {$lane < 4} {
    place_macro -macro_name [$tile getName] -location [list [um $x] [um $upper_row_y]] -orientation R0 -exact
  } else {
    place_macro -macro_name [$tile getName] -location [list [um $x] [um $lower_row_y]] -orientation MX -exact
  }
}

# Place the register SRAM pairs
# Component k takes the column of tiles k and k+4. Bank 0 stands west at MY and bank 1 east at R0, so their pin edges face each other across the pair's channel.
set pair_y [up [um [expr {$spine_middle - $register_height / 2}]] 2.16]
# The east pair's channel is wider: its facing pins meet the export multiplexers and the nets that cross the spine to the east strip.
set east_pair_channel [up $::env(VALU_EAST_PAIR_CHANNEL) 0.432]
dict for {component banks} $register_srams {
  set pair_left [down [um [expr {$centre + ($component - 1.5) * $pair_pitch - $pair_width / 2}]] 0.432]
  set facing_channel [expr {$component == 3 ? $east_pair_channel : $pair_channel}]
  set east_left [up [um [expr {$pair_left + $register_width + $facing_channel}]] 0.432]
  if {$east_left + $register_width > $die_width - round($least_east_strip * $dbu)} {
    error "Floorplan: the east pair's channel of [um $facing_channel] um leaves less than $least_east_strip um of east strip"
  }
  place_macro -macro_name [[dict get $banks 0] getName] -location [list [um $pair_left] [um $pair_y]] -orientation MY -exact
  place_macro -macro_name [[dict get $banks 1] getName] -location [list [um $east_left] [um $pair_y]] -orientation R0 -exact
}

# Place the uniform SRAM
# It stands in the west strip beside the first pair, flipped (MY) so its pins face east, toward the issue logic and the broadcast launch registers.
set uniform_y [up [um [expr {$spine_middle - $uniform_height / 2}]] 2.16]
place_macro -macro_name [$uniform_sram getName] -location [list [um $port_band] [um $uniform_y]] -orientation MY -exact

# Fix every macro
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# Check the tile pins against the top's tracks
# Every M4 pin must lie on a horizontal M4 track and every M5 pin on a vertical M5 track, so facing pins of neighbors share a track.
proc on_grid {position origin step} {
  expr {($position - $origin) % $step == 0}
}
set m4_origin [lindex [[$block findTrackGrid [$tech findLayer M4]] getGridY] 0]
set m5_origin [lindex [[$block findTrackGrid [$tech findLayer M5]] getGridX] 0]
set off_track 0
set checked 0
dict for {lane tile} $tiles {
  foreach iterm [$tile getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    foreach shape [$iterm getGeometries] {
      lassign $shape tech_layer box
      set layer [$tech_layer getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr checked
      if {($layer eq "M4" && ![on_grid $y $m4_origin 48]) || ($layer eq "M5" && ![on_grid $x $m5_origin 48])} {
        if {$off_track < 5} { puts "Floorplan: [$tile getName]/[[$iterm getMTerm] getName] on $layer at ([um $x], [um $y]) is off the track grid" }
        incr off_track
      }
    }
  }
}
if {$off_track} { error "$off_track of $checked tile pin shapes are off the top's tracks" }
puts "Floorplan: all $checked tile pin shapes lie on the top's M4 and M5 tracks"

# Place the pins
# Operation, load and AHB-Lite ports, clocks, resets and scan inputs enter on the west edge; the export port and scan outputs leave on the east edge.
# A grade that keeps another layout's pins takes them from that layout instead.
if {[info exists ::env(VALU_PIN_DEF)]} {
  source flow/valu/pins_from_def.tcl
} else {
  set west_pins {}
  set east_pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {[regexp {^(ex_|scan_out)} $name]} {
      lappend east_pins $name
    } else {
      lappend west_pins $name
    }
  }
  set_io_pin_constraint -pin_names $west_pins -region left:*
  set_io_pin_constraint -pin_names $east_pins -region right:*
  # The west edge beside the uniform SRAM stays free of pins, which could only reach the strip's logic around the SRAM.
  set uniform_box [$uniform_sram getBBox]
  set uniform_gap [list [um [expr {[$uniform_box yMin] - round($halo * $dbu)}]] [um [expr {[$uniform_box yMax] + round($halo * $dbu)}]]]
  place_pins -hor_layers {M4 M6} -ver_layers {M5} -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks \
    -exclude left:[join $uniform_gap -]
  puts "Floorplan: [llength $west_pins] pins on the west edge, [llength $east_pins] on the east edge"
}

# Cut the rows
# A 2 um halo keeps cells off the macro edges. Row pieces down to 4 um stay, so the channel inside each SRAM pair keeps its rows for the write-data multiplexers.
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 4

# Clear the channels between tiles
# They carry only the facing pins' wires on M4, so their rows go and a blockage keeps cells out.
set cleared 0
dict for {lane tile} $tiles {
  if {$lane % 4 == 3} continue
  set box [$tile getBBox]
  set left [$box xMax]
  set right [expr {[$box xMax] + $channel}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] >= $left && [$row_box xMax] <= $right && [$row_box yMax] > [$box yMin] && [$row_box yMin] < [$box yMax]} {
      odb::dbRow_destroy $row
      incr cleared
    }
  }
  create_blockage -region [list [um $left] [um [$box yMin]] [um $right] [um [$box yMax]]]
}
puts "Floorplan: $cleared row pieces removed from 6 tile channels"

# Keep the rows off the south and north edges
# A row on the die's edge puts its rail's centre line on the edge, so the
# rails reach 9 nm past it, and the via stacks that join them to the M5 straps
# up to 23 nm, and the cells' own shapes follow. The abstract and the GDS then
# reach past the outline into the parent. The row pieces of the two strips that
# touch those edges go; the lowest and highest rails then stand one row inside.
set edge_rows 0
set die_box [$block getDieArea]
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box yMin] <= [$die_box yMin] || [$row_box yMax] >= [$die_box yMax]} {
    odb::dbRow_destroy $row
    incr edge_rows
  }
}
puts "Floorplan: $edge_rows row pieces removed from the south and north edges"

# Place tap cells
# Every row piece gets a tap at both ends.
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo -halo_width_y $halo -row_min_width 4

# Swap in the scan flops
source flow/valu/scan_swap.tcl

# Report the floorplan
set report [open $::env(VALU_REPORTS)/2_floorplan.rpt w]
puts $report [format "die_um %s %s" [um $die_width] [um $die_height]]
puts $report [format "spine_um %s %s" [um $spine_bottom] [um $spine_top]]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $report [format "%-24s %-16s %-3s %9s %9s %9s %9s" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
close $report
puts [exec cat $::env(VALU_REPORTS)/2_floorplan.rpt]

write_db $::env(VALU_RESULTS)/2_floorplan.odb
write_def $::env(VALU_RESULTS)/2_floorplan.def
