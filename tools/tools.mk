# Tool commands

# Synthesis
SYNTH_CMD = gatesyn tools/synthesis.tcl

# Place and route, which takes OpenROAD's commands
PNR_CMD = laypnr -threads $(NUM_CORES) -no_splash -exit

# Simulation
SIM_CMD = poppy sim

# Equivalence, with a job file that sets the threads
EQUIV_CMD = eqcheck --config
