# Tool commands

# Synthesis
SYNTH_CMD = gatesyn tools/synthesis.tcl

# Place and route, which takes OpenROAD's commands
PNR_CMD = laypnr -threads $(NUM_CORES) -no_splash -exit

# Simulation
SIM_CMD = poppy sim

# Equivalence, with a job file
EQUIV_CMD = eqcheck --threads $(NUM_CORES) --config
