# Top clock tree

source flow/valu/load.tcl
read_db $::env(VALU_RESULTS)/4_place.odb
if {$::env(VALU_LAYOUT_SETTINGS) ne ""} { source $::env(VALU_LAYOUT_SETTINGS) }
read_sdc $::env(VALU_FLOW_SDC)
source $::env(SET_RC_TCL)
set_dont_use $::env(VALU_DONT_USE)
source flow/valu/routing_layers.tcl
set block [ord::get_db_block]

# Estimate clock wires on M5
# The platform's clock wire estimate is about 2.7 times the resistance of M5, where the upper levels of the tree run.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Take the SRAM clock pins off the clock net
# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of the registers. They are hung on the register tree once it stands.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm clk]
  lappend sram_clocks $clock_pin [$clock_pin getNet]
  $clock_pin disconnect
}
puts "Clock tree: [expr {[llength $sram_clocks] / 2}] SRAM clock pins taken off"

# Build the tree
# The tiles' timing models give their own insertion delay at the clock pin, so the builder reaches the tile pins earlier than the top's registers by that delay and balances at the registers of both levels.
puts "Clock tree: building"
# Options of the layout tool's own come from its settings file.
if {![info exists ::clock_tree_options]} { set ::clock_tree_options {} }
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -root_buf BUFx12f_ASAP7_75t_R -sink_clustering_size 20 -sink_clustering_max_diameter 25 -max_skew 25 -no_inverters \
  {*}$::clock_tree_options

# Hang each SRAM on the nearest leaf of the register tree
# A leaf is a tree buffer that drives register clock pins and reaches core_clk through buffers alone, so no clock gate lies above it. A buffer that drives only clock gates stands higher in the tree and is no leaf: an SRAM on such a copy was clocked 120 ps early. Each SRAM gets a copy of the nearest leaf buffer beside its clock pin, fed from the same net, so it is clocked with the registers around it. Joined to the leaf net itself, two SRAM clock pins slowed that leaf's registers by 60 to 80 ps.
proc ungated {inst} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getBTerms]]} { return 1 }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
  }
}
# The copies are the tree's largest buffer, since an SRAM clock pin takes 25 fF.
set sram_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set dbu [$block getDbUnitsPerMicron]
set leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]] || ![ungated [$driver getInst]]} continue
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} { incr registers }
  }
  if {$registers == 0} continue
  set box [[$driver getInst] getBBox]
  lappend leaves [list [$driver getInst] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {![llength $leaves]} { error "no leaf buffers of the register tree found" }
foreach {clock_pin old_net} $sram_clocks {
  set sram [$clock_pin getInst]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf leaf_buffer x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf_buffer
      set best_distance $distance
    }
  }
  set feed [[$best findITerm A] getNet]
  set copy [odb::dbInst_create $block $sram_buffer clkbuf_sram_[string map {. _} [$sram getName]]]
  set copy_net [odb::dbNet_create $block clknet_sram_[string map {. _} [$sram getName]]]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect $feed
  [$copy findITerm Y] connect $copy_net
  $clock_pin connect $copy_net
  $copy setLocation [expr {int($pin_x) - [$sram_buffer getWidth]}] [expr {int($pin_y)}]
  $copy setPlacementStatus PLACED
  puts [format "Clock tree: %s on a copy of %s, %.1f um away" [$sram getName] [$best getName] [expr {double($best_distance) / $dbu}]]
}
set_propagated_clock [all_clocks]

# Read the constraints again, so that the port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(VALU_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Lengthen the tree to the specification's insertion delay
# The tree builder's own tree reaches the registers about 490 ps after core_clk at SS, against the 595 ps that the GPU's clock plan counts on. Buffers go one by one between the port and the tree's root until the mean arrival at SS, sampled over every tenth register of both levels, is 610 ps. The estimate here came out about 25 ps later than the extracted layout's.
set tile_insertion_ss 0
regexp {corner slow +min_ps +[-0-9.]+ +mean_ps +([-0-9.]+)} [exec cat $::env(LANE_CLOCK)] -> tile_insertion_ss
proc mean_arrival {pins tile_insertion} {
  set total 0.0
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
    set arrival [expr {($early + $late) / 2.0}]
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "valu_lane"} { set arrival [expr {$arrival + $tile_insertion}] }
    set total [expr {$total + $arrival}]
  }
  expr {$total / [llength $pins]}
}
set sample {}
set index 0
foreach pin [all_registers -clock core_clk -rise_clock core_clk -edge_triggered -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {$master eq "valu_lane" || ($master ni {fakeram7_64x256 fakeram_256x128} && [incr index] % 10 == 0)} { lappend sample $pin }
}
set clock_port [$block findBTerm core_clk]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set mean [mean_arrival $sample $tile_insertion_ss]
set root_buffers 0
while {$mean < 610.0 && $root_buffers < 12} {
  insert_buffer -net [[$clock_port getNet] getName] -buffer_cell BUFx4_ASAP7_75t_R -buffer_name clkbuf_root_$root_buffers \
    -net_name clknet_root_$root_buffers -location [list [expr {([$port_box xMax] + 2000) / double($dbu)}] [expr {[$port_box yMin] / double($dbu)}]]
  incr root_buffers
  estimate_parasitics -placement
  set mean [mean_arrival $sample $tile_insertion_ss]
}
puts [format "Clock tree: %d buffers at the root, mean arrival %.1f ps at SS over %d sampled registers" $root_buffers $mean [llength $sample]]

# Repair slew and load, then setup at SS and hold at FF
puts "Clock tree: repair"
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $::env(VALU_HOLD_MARGIN)

# Legalize
puts "Clock tree: detailed placement"
detailed_placement
check_placement
global_connect
estimate_parasitics -placement

write_db $::env(VALU_RESULTS)/5_cts.odb
write_def $::env(VALU_RESULTS)/5_cts.def

# Report the clock arrivals and timing
set stage 5_cts
source flow/valu/clock_report.tcl
source flow/valu/report.tcl
