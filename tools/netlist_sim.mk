# Netlist simulation commands

# The cell models run without their timing blocks, so every netlist simulates with zero delay from an unknown start.
NETLIST_SIM_THREADS ?= 4
NETLIST_SIM_CMD      = $(SIM_CMD) -nospecify --threads $(NETLIST_SIM_THREADS)

SCAN_SIM_CMD       = $(NETLIST_SIM_CMD) --top valu_scan_tb
XPROP_LANE_SIM_CMD = $(NETLIST_SIM_CMD) --top valu_lane_xprop_tb
XPROP_SIM_CMD      = $(NETLIST_SIM_CMD) --top valu_xprop_tb

export SCAN_SIM_CMD XPROP_LANE_SIM_CMD XPROP_SIM_CMD
