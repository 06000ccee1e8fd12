# Own checks on the layout of ECO 1

ECO1_RELEASE = 1.1
ECO1_DESIGN  = designs/valu_eco1.json

# Run a released check with the ECO's layout as the top and its own work folders
# The tile does not change, so its layouts and views still come from build/valu_lane.
# The ECO starts from the routed top and has no placed stage, so the channel
# and facing-pin checks read its routed layout, where the tiles stand as placed.
ECO1_CHECK = $(MAKE) --no-print-directory VALU_RESULTS=$(ECO1_RESULTS) \
  TARGETS_WORK=$(ECO1_RESULTS)/targets TARGETS_VALU_PLACED=$(ECO1_RESULTS)/8_final.odb \
  NETLIST_SIM_WORK=$(ECO1_RESULTS)/netlist_sim VALU_NETLIST=$(ECO1_RESULTS)/8_final.v \
  FOURSTATE_WORK=$(ECO1_RESULTS)/fourstate FOURSTATE_DESIGN=$(ECO1_DESIGN) \
  HANDOFF_DIR=$(ECO1_RESULTS)/handoff HANDOFF_WORK=$(ECO1_RESULTS)/handoff_work HANDOFF_RELEASE=$(ECO1_RELEASE)

ECO1_PLACED_NOTE = no placed stage, so channels and facing pins read the routed $(ECO1_RESULTS)/8_final.odb

# Stop when one of the ECO's files is missing; $(1) check, $(2) files
define eco1_need
	@for file in $(2); do \
	  test -s $$file || { echo "$(1): no $$file, so the check can't run on the ECO's layout"; exit 1; }; \
	done
	@echo "$(1): on $(ECO1_RESULTS)"
endef

ECO1_CHECK_TARGETS = eco1-targets eco1-flat-timing eco1-targets-check eco1-scan-sim-valu eco1-xprop-sim \
  eco1-bench-four-state eco1-bench-four-state-check eco1-handoff eco1-handoff-check
.PHONY: $(ECO1_CHECK_TARGETS)

# Layout targets
eco1-targets:
	$(call eco1_need,$@,$(ECO1_RESULTS)/8_final.odb $(ECO1_RESULTS)/8_final.def)
	@echo "$@: $(ECO1_PLACED_NOTE)"
	@$(ECO1_CHECK) targets

# Flat timing across both levels
eco1-flat-timing:
	$(call eco1_need,$@,$(ECO1_RESULTS)/8_final.v $(ECO1_RESULTS)/8_final.spef)
	@$(ECO1_CHECK) flat-timing

# Every target check, with its broken copies
eco1-targets-check:
	$(call eco1_need,$@,$(ECO1_RESULTS)/8_final.odb $(ECO1_RESULTS)/8_final.def $(ECO1_RESULTS)/8_final.v $(ECO1_RESULTS)/8_final.spef)
	@echo "$@: $(ECO1_PLACED_NOTE)"
	@$(ECO1_CHECK) targets-check

# Scan shift through the routed top
eco1-scan-sim-valu:
	$(call eco1_need,$@,$(ECO1_RESULTS)/8_final.v)
	@$(ECO1_CHECK) scan-sim-valu

# Reset from an unknown state, on the tile and the synthesized top
eco1-xprop-sim:
	$(call eco1_need,$@,$(ECO1_RESULTS)/1_synth.v)
	@$(ECO1_CHECK) xprop-sim

# Four-state runs of the patched bench on the patched RTL
eco1-bench-four-state: eco1-sources
	@echo "$@: $(ECO1_DESIGN)"
	@$(ECO1_CHECK) bench-four-state

eco1-bench-four-state-check: eco1-sources
	@echo "$@: $(ECO1_DESIGN)"
	@$(ECO1_CHECK) bench-four-state-check

# Hand-off set of release 1.1 and its checks
eco1-handoff:
	$(call eco1_need,$@,$(ECO1_RESULTS)/8_final.odb $(ECO1_RESULTS)/8_final.v $(ECO1_RESULTS)/8_final.gds $(ECO1_RESULTS)/reports/2_floorplan.rpt)
	@$(ECO1_CHECK) handoff

eco1-handoff-check:
	$(call eco1_need,$@,$(ECO1_RESULTS)/handoff/manifest.txt $(ECO1_RESULTS)/reports/2_floorplan.rpt)
	@$(ECO1_CHECK) handoff-check
