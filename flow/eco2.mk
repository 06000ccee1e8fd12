# Functional ECO 2 on the routed top of each grade
#
# The change classes a cycle in which D reads a uniform entry whose write is
# booked under SB_HOLD, not BANK_HOLD. Both grades take the same RTL patch,
# after ECO 1's, and the same gates (eco/sb_hold_gates.tcl): the base grade as
# new cells on release 1.1's routed top, the 1,200 MHz grade in metal alone,
# on spare cells of release 1.3's routed top. make eco2 builds the base grade's
# ECO, and make g1200-eco2 the grade's.

ECO2_SOURCES     = build/eco2
ECO2_RTL_PATCHES = $(ECO1_RTL_PATCH) eco/sb_hold_rtl.patch
ECO2_TB_PATCHES  = $(ECO1_BENCH_PATCH) eco/sb_hold_tb.patch
ECO2_GATES       = eco/sb_hold_gates.tcl
ECO2_VERILOG     = $(patsubst rtl/%,$(ECO2_SOURCES)/rtl/%,$(filter-out rtl/valu_lane%,$(sort $(wildcard rtl/*.sv))))

# Start, folder and script of each grade
ifeq ($(GRADE),1200)
ECO2_START   = build/valu_1200
ECO2_RESULTS = build/valu_1200_eco2
ECO2_SCRIPT  = flow/eco/spare_eco.tcl
ECO2_SIGNOFF_CONFIG = signoff/valu_1200_eco2.toml
ECO2_IMAGE_SCRIPT   = flow/eco/spares_used_image.tcl
ECO2_IMAGE_INPUT    = $(ECO2_REPORTS)/eco_spares.rpt
ECO2_IMAGE          = $(ECO2_REPORTS)/eco_spares.png
else
ECO2_START   = $(ECO1_RESULTS)
ECO2_RESULTS = build/eco2
ECO2_SCRIPT  = flow/eco/eco2.tcl
ECO2_SIGNOFF_CONFIG = signoff/valu_eco2.toml
ECO2_IMAGE_SCRIPT   = flow/eco/image.tcl
ECO2_IMAGE_INPUT    = $(ECO2_REPORTS)/eco_cells.rpt
ECO2_IMAGE          = $(ECO2_REPORTS)/eco_cells.png
endif
ECO2_REPORTS = $(ECO2_RESULTS)/reports

# Repair margins of the base grade's ECO, as for ECO 1
ECO2_SETUP_MARGIN ?= $(ECO1_SETUP_MARGIN)
ECO2_HOLD_MARGIN  ?= $(ECO1_HOLD_MARGIN)

.PHONY: eco2-sources eco2-synth eco2-layout eco2-final eco2-image eco2

# Copy the released RTL and bench, then apply both ECOs' patches
eco2-sources:
	@mkdir -p $(ECO2_SOURCES)
	@rm -rf $(ECO2_SOURCES)/rtl.new $(ECO2_SOURCES)/tb.new
	@mkdir -p $(ECO2_SOURCES)/rtl.new/rtl $(ECO2_SOURCES)/tb.new/tb
	@cp rtl/*.sv $(ECO2_SOURCES)/rtl.new/rtl/
	@cp tb/* $(ECO2_SOURCES)/tb.new/tb/
	@for patch in $(ECO2_RTL_PATCHES); do patch -s -d $(ECO2_SOURCES)/rtl.new -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	@for patch in $(ECO2_TB_PATCHES); do test -s $$patch || { echo "eco2 sources: no $$patch"; exit 1; }; patch -s -d $(ECO2_SOURCES)/tb.new -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	@for part in rtl tb; do \
	  if ! diff -rq $(ECO2_SOURCES)/$$part.new/$$part $(ECO2_SOURCES)/$$part > /dev/null 2>&1; then \
	    rm -rf $(ECO2_SOURCES)/$$part; mv $(ECO2_SOURCES)/$$part.new/$$part $(ECO2_SOURCES)/$$part; echo "eco2 sources: $$part patched"; \
	  else echo "eco2 sources: $$part unchanged"; fi; \
	  rm -rf $(ECO2_SOURCES)/$$part.new; \
	done

# Synthesis of the patched RTL with the grade's script and settings
# Sign-off proves the routed netlist equal to it.
eco2-synth: eco2-sources
	@$(MAKE) --no-print-directory valu-synth VALU_RESULTS=$(ECO2_RESULTS) VALU_VERILOG='$(ECO2_VERILOG)'

eco2-layout eco2-final eco2-image: VALU_RESULTS = $(ECO2_RESULTS)
eco2-layout eco2-final eco2-image: NUM_CORES = $(VALU_THREADS)

# The gates on the routed top of the grade
eco2-layout: eco2-synth
	@test -s $(ECO2_START)/8_final.odb || { echo "eco2: no routed top in $(ECO2_START), build it first"; exit 1; }
	$(call valu_stage,7_eco,$(ECO2_START)/8_final.odb $(ECO2_GATES) $(VALU_CORNER_FILES) $(ECO2_SCRIPT) flow/eco/gate_patch.tcl,$(RCX_RULES) $(VALU_DONT_USE) $(ECO2_SETUP_MARGIN) $(ECO2_HOLD_MARGIN) $(VALU_FILL_CELLS),$(ECO2_RESULTS)/7_eco.odb,$(VALU_CORNERS_ENV) ECO_START=$(ECO2_START)/8_final.odb ECO_GATES=$(ECO2_GATES) VALU_ECO_SETUP_MARGIN=$(ECO2_SETUP_MARGIN) VALU_ECO_HOLD_MARGIN=$(ECO2_HOLD_MARGIN) $(PNR_CMD) $(ECO2_SCRIPT))

# Final checks, database, netlist, extraction and GDS, by the top's own scripts
eco2-final: eco2-layout
	@mkdir -p $(ECO2_REPORTS)
	@cp $(ECO2_START)/reports/2_floorplan.rpt $(ECO2_REPORTS)/2_floorplan.rpt
	$(call valu_stage,8_final,$(ECO2_RESULTS)/7_eco.odb $(VALU_CORNER_FILES) flow/valu/final.tcl flow/valu/clock_report.tcl flow/valu/check_m7.tcl,$(RCX_RULES),$(ECO2_RESULTS)/8_final.def,$(VALU_CORNERS_ENV) $(PNR_CMD) flow/valu/final.tcl)
	$(call valu_stage,8_final_gds,$(ECO2_RESULTS)/8_final.def $(LANE_GDS) $(LANE_LEF) flow/valu/gds_merge.py,$(SC_GDS) $(SC_LEF) $(SRAM_LEF) $(KLAYOUT_TECH_FILE),$(ECO2_RESULTS)/8_final.gds,env VALU_RESULTS=$(ECO2_RESULTS) SRAM_LEF='$(SRAM_LEF)' LANE_LEF=$(LANE_LEF) LANE_GDS=$(LANE_GDS) klayout -zz -r flow/valu/gds_merge.py)

# Pictures of the ECO's cells
# The viewer stays open after an error in its script, so a time limit ends it.
eco2-image: eco2-final
	$(call valu_stage,8_images,$(ECO2_RESULTS)/8_final.def $(ECO2_IMAGE_INPUT) $(ECO2_IMAGE_SCRIPT),,$(ECO2_IMAGE),$(VALU_ENV) TECH_LEF=$(TECH_LEF) SC_LEF='$(SC_LEF)' QT_QPA_PLATFORM=offscreen timeout 600 openroad -threads $(VALU_THREADS) -no_splash -gui $(ECO2_IMAGE_SCRIPT))

eco2: eco2-image

# Own checks on the ECO's layout
# Each runs the grade's own check with the ECO's layout as the top and work
# folders of its own. The tiles do not change. The ECO has no placed stage, so
# the channel and facing-pin checks read its routed layout, where the tiles
# stand as placed.
ifeq ($(GRADE),1200)
ECO2_RELEASE = 1.4, 1,200 MHz grade with spare cells
ECO2_DESIGN  = designs/valu_1200_eco2.json
# Flat timing reads the sign-off run's extraction of the ECO's top, and the
# spare check the start's record of the spares and the list of those used.
ECO2_CHECK_EXTRA = FLAT_VALU_SPEF=build/signoff/valu_1200_eco2/parasitics/SS.spef \
  SPARES_VALU_RECORD=$(ECO2_START)/reports/4_place_spares.rpt SPARES_VALU_USED=$(ECO2_REPORTS)/eco_spares.rpt
else
ECO2_RELEASE = 1.4
ECO2_DESIGN  = designs/valu_eco2.json
ECO2_CHECK_EXTRA =
endif

ECO2_CHECK = $(MAKE) --no-print-directory VALU_RESULTS=$(ECO2_RESULTS) \
  TARGETS_WORK=$(ECO2_RESULTS)/targets TARGETS_VALU_PLACED=$(ECO2_RESULTS)/8_final.odb \
  NETLIST_SIM_WORK=$(ECO2_RESULTS)/netlist_sim VALU_NETLIST=$(ECO2_RESULTS)/8_final.v \
  FOURSTATE_WORK=$(ECO2_RESULTS)/fourstate FOURSTATE_DESIGN=$(ECO2_DESIGN) \
  HANDOFF_DIR=$(ECO2_RESULTS)/handoff HANDOFF_WORK=$(ECO2_RESULTS)/handoff_work HANDOFF_RELEASE='$(ECO2_RELEASE)' \
  $(ECO2_CHECK_EXTRA)

# Stop when one of the ECO's files is missing; $(1) check, $(2) files
define eco2_need
	@for file in $(2); do \
	  test -s $$file || { echo "$(1): no $$file, so the check can't run on the ECO's layout"; exit 1; }; \
	done
	@echo "$(1): on $(ECO2_RESULTS)"
endef

ECO2_CHECK_TARGETS = eco2-targets eco2-flat-timing eco2-targets-check eco2-scan-sim-valu eco2-xprop-sim \
  eco2-bench-four-state eco2-bench-four-state-check eco2-handoff eco2-handoff-check eco2-spares-check
.PHONY: $(ECO2_CHECK_TARGETS)

eco2-targets:
	$(call eco2_need,$@,$(ECO2_RESULTS)/8_final.odb $(ECO2_RESULTS)/8_final.def)
	@$(ECO2_CHECK) targets

eco2-flat-timing:
	$(call eco2_need,$@,$(ECO2_RESULTS)/8_final.v $(ECO2_RESULTS)/8_final.spef)
	@$(ECO2_CHECK) flat-timing

eco2-targets-check:
	$(call eco2_need,$@,$(ECO2_RESULTS)/8_final.odb $(ECO2_RESULTS)/8_final.def $(ECO2_RESULTS)/8_final.v $(ECO2_RESULTS)/8_final.spef)
	@$(ECO2_CHECK) targets-check

eco2-scan-sim-valu:
	$(call eco2_need,$@,$(ECO2_RESULTS)/8_final.v)
	@$(ECO2_CHECK) scan-sim-valu

eco2-xprop-sim:
	$(call eco2_need,$@,$(ECO2_RESULTS)/1_synth.v)
	@$(ECO2_CHECK) xprop-sim

eco2-bench-four-state: eco2-sources
	@echo "$@: $(ECO2_DESIGN)"
	@$(ECO2_CHECK) bench-four-state

eco2-bench-four-state-check: eco2-sources
	@echo "$@: $(ECO2_DESIGN)"
	@$(ECO2_CHECK) bench-four-state-check

eco2-handoff:
	$(call eco2_need,$@,$(ECO2_RESULTS)/8_final.odb $(ECO2_RESULTS)/8_final.v $(ECO2_RESULTS)/8_final.gds $(ECO2_RESULTS)/reports/2_floorplan.rpt)
	@$(ECO2_CHECK) handoff

eco2-handoff-check:
	$(call eco2_need,$@,$(ECO2_RESULTS)/handoff/manifest.txt $(ECO2_RESULTS)/reports/2_floorplan.rpt)
	@$(ECO2_CHECK) handoff-check

# The spares left free on the grade's ECO layout
eco2-spares-check:
	$(call eco2_need,$@,$(ECO2_RESULTS)/8_final.def $(ECO2_REPORTS)/eco_spares.rpt)
	@$(ECO2_CHECK) spares-check
