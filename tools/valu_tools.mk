# Tool commands of the top level

# Synthesis of the top, with the tiles and SRAMs as macros
SYNTH_VALU_CMD = gatesyn tools/synth_valu.tcl
