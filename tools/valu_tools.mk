# Tool commands of the top level

# Synthesis of the top, with the tiles and SRAMs as macros
SYNTH_VALU_CMD = gatesyn tools/synth_valu.tcl

# Settings of the layout tool's own, sourced by every top layout stage after its database is read
VALU_LAYOUT_SETTINGS = tools/valu_layout.tcl

# Top layout settings of the 1,200 MHz grade
VALU_LAYOUT_SETTINGS_1200 = tools/valu_layout_1200.tcl
