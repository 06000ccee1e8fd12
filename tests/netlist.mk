# Netlist simulations

include tools/netlist_sim.mk

NETLIST_SIM_WORK   = build/netlist_sim
LANE_NETLIST       = build/valu_lane/8_final.v
VALU_NETLIST      ?= $(VALU_RESULTS)/8_final.v
VALU_SYNTH_NETLIST = $(VALU_RESULTS)/1_synth.v
export NETLIST_SIM_WORK LANE_NETLIST VALU_NETLIST VALU_SYNTH_NETLIST

.PHONY: scan-sim scan-sim-valu xprop-sim

# Scan shift through the routed tile and through broken copies of it
scan-sim:
	tests/scan/run_checks.sh valu_lane

# The same through the routed top, whose chains run through the tile netlist
scan-sim-valu:
	tests/scan/run_checks.sh valu

# Reset from an unknown state, on the routed tile and the synthesized top
xprop-sim:
	@status=0; \
	for level in valu_lane valu; do \
	  tests/xprop/run_checks.sh $$level || status=1; \
	done; \
	exit $$status
