# Top routing layers and their global-route margins

# Route signals on M2 to M7 and clocks on M4 to M7
set_routing_layers -signal M2-M7 -clock M4-M7

# Keep less margin above M2
# The kit's 25% margin allows for the pin access and vias of standard cells, which reach M2 from their M1 pins. M3 carries the wires along the SRAM pair channels to their mouths, and M4 the spine's horizontal wires that M6 has no room for; at 15% both overflowed by a track in a few gcells beside the SRAM pins and at the east end of the spine, so they keep 10%. M5 and M7 keep 15%, since M7 has already lost every third track to the free ones. Over the SRAMs, M6 is the only horizontal layer left, and every read and write bit of a pair that runs west crosses one of them on it. With 15% it overflowed by one track in a few gcells beside the SRAM pin edges, so M6 keeps 10%.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.15

# Take a grade's own routing margins, where it sets them
if {[info exists ::env(VALU_ROUTING_STEPS)] && $::env(VALU_ROUTING_STEPS) ne ""} {
  source $::env(VALU_ROUTING_STEPS)
}
