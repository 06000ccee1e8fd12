# Targets that sign-off does not measure

TARGETS_THREADS ?= 4
TARGETS_WORK     = build/targets

# Tile layouts
TARGETS_LANE = build/valu_lane

# Top layouts: the placed one, and the latest one, routed first
TARGETS_VALU_STAGES = 8_final 7_route 6_groute 5_cts 4_place
TARGETS_VALU_PLACED = $(or $(firstword $(wildcard $(VALU_RESULTS)/4_place.odb $(VALU_RESULTS)/4_place.def)),$(VALU_RESULTS)/4_place.odb)
TARGETS_VALU_LATEST = $(or $(firstword $(wildcard $(foreach stage,$(TARGETS_VALU_STAGES),$(VALU_RESULTS)/$(stage).odb $(VALU_RESULTS)/$(stage).def))),$(VALU_RESULTS)/4_place.odb)
TARGETS_VALU_LATEST_DEF = $(or $(firstword $(wildcard $(foreach stage,$(TARGETS_VALU_STAGES),$(VALU_RESULTS)/$(stage).def))),$(VALU_RESULTS)/4_place.def)

# Final netlists and parasitics of both levels, for flat timing
FLAT_VALU_NETLIST ?= $(VALU_RESULTS)/8_final.v
FLAT_VALU_SPEF    ?= $(VALU_RESULTS)/8_final.spef
FLAT_LANE_NETLIST ?= $(TARGETS_LANE)/views/valu_lane.v
FLAT_LANE_SPEF    ?= $(TARGETS_LANE)/views/valu_lane.spef

# Constraints of the shift mode, which flat timing reads beside those of the func mode
FLAT_VALU_SHIFT_SDC ?= constraints/valu_shift.sdc
FLAT_LANE_SHIFT_SDC ?= constraints/valu_lane_shift.sdc

TARGETS_ENV = env NUM_CORES=$(TARGETS_THREADS) PNR_CMD='$(PNR_CMD)' TARGETS_WORK=$(TARGETS_WORK) \
  TARGET_LEFS='$(TECH_LEF) $(SC_LEF) $(SRAM_LEF) $(LANE_LEF)' \
  LANE_FLOORPLAN=$(TARGETS_LANE)/2_floorplan.odb LANE_REPORT=$(TARGETS_LANE)/reports/2_floorplan.rpt \
  LANE_FINAL_DEF=$(TARGETS_LANE)/8_final.def LANE_CLOCK_REPORT=$(TARGETS_LANE)/views/clock_insertion.rpt \
  LANE_NETLIST=$(FLAT_LANE_NETLIST) LANE_SPEF=$(FLAT_LANE_SPEF) LANE_SDC=$(SDC_FILE) LANE_SHIFT_SDC=$(FLAT_LANE_SHIFT_SDC) \
  VALU_PLACED=$(TARGETS_VALU_PLACED) VALU_LATEST=$(TARGETS_VALU_LATEST) VALU_LATEST_DEF=$(TARGETS_VALU_LATEST_DEF) \
  VALU_NETLIST=$(FLAT_VALU_NETLIST) VALU_SPEF=$(FLAT_VALU_SPEF) VALU_SDC=$(VALU_SDC) VALU_SHIFT_SDC=$(FLAT_VALU_SHIFT_SDC) \
  LIBS_SLOW='$(VALU_LIBS_SS)' LIBS_FAST='$(VALU_LIBS_FF)' SRAM_LIBS='$(SRAM_LIB)'

.PHONY: targets flat-timing targets-check
targets flat-timing targets-check: NUM_CORES = $(TARGETS_THREADS)

# Outline, utilization, channels, SLVT share, free M7 tracks and facing pins, on the layouts that exist
targets:
	@$(TARGETS_ENV) tests/targets/run_targets.sh layout

# Setup and hold in both modes, skew and insertion delay, across both levels at SS and FF, on the routed top
flat-timing:
	@$(TARGETS_ENV) tests/targets/run_targets.sh flat

# Every check on the real layouts and on broken copies of them
targets-check:
	@$(TARGETS_ENV) tests/targets/run_checks.sh
