# Functional ECO 1 on the released top

ECO1_RESULTS = build/eco1
ECO1_START   = build/valu
ECO1_REPORTS = $(ECO1_RESULTS)/reports
ECO1_LOGS    = $(ECO1_RESULTS)/logs
ECO1_RTL_PATCH   = eco/ex_hold_rtl.patch
ECO1_BENCH_PATCH = eco/ex_hold_tb.patch

.PHONY: eco1-sources

# Copy the released RTL and bench, then apply the ECO's patches
# rtl/ and tb/ stay as released, so make still rebuilds release 1.0.1.
eco1-sources:
	@mkdir -p $(ECO1_RESULTS)
	@rm -rf $(ECO1_RESULTS)/rtl.new $(ECO1_RESULTS)/tb.new
	@mkdir -p $(ECO1_RESULTS)/rtl.new/rtl $(ECO1_RESULTS)/tb.new/tb
	@cp rtl/*.sv $(ECO1_RESULTS)/rtl.new/rtl/
	@cp tb/* $(ECO1_RESULTS)/tb.new/tb/
	@patch -s -d $(ECO1_RESULTS)/rtl.new -p1 --no-backup-if-mismatch < $(ECO1_RTL_PATCH)
	@if [ -s $(ECO1_BENCH_PATCH) ]; then patch -s -d $(ECO1_RESULTS)/tb.new -p1 --no-backup-if-mismatch < $(ECO1_BENCH_PATCH); fi
	@for part in rtl tb; do \
	  if ! diff -rq $(ECO1_RESULTS)/$$part.new/$$part $(ECO1_RESULTS)/$$part > /dev/null 2>&1; then \
	    rm -rf $(ECO1_RESULTS)/$$part; mv $(ECO1_RESULTS)/$$part.new/$$part $(ECO1_RESULTS)/$$part; echo "eco1 sources: $$part patched"; \
	  else echo "eco1 sources: $$part unchanged"; fi; \
	  rm -rf $(ECO1_RESULTS)/$$part.new; \
	done

# Synthesis of the patched RTL, with the released script and settings
ECO1_VERILOG = $(patsubst rtl/%,$(ECO1_RESULTS)/rtl/%,$(VALU_VERILOG))

.PHONY: eco1-synth eco1-cones eco1-layout eco1-final eco1-image eco1

# Every ECO stage keeps its database, stamp and log in the ECO's folder
eco1-cones eco1-layout eco1-final eco1-image: VALU_RESULTS = $(ECO1_RESULTS)
eco1-cones eco1-layout eco1-final eco1-image: NUM_CORES = $(VALU_THREADS)

eco1-synth: eco1-sources
	@$(MAKE) --no-print-directory valu-synth VALU_RESULTS=$(ECO1_RESULTS) VALU_VERILOG='$(ECO1_VERILOG)'

# Changed cones, from the released and the patched synthesis
# Each netlist is read into the layout tool and written out as a list of cells
# and pins. Synthesis restructures far more cones than the patch changes, so
# the comparison is by function: random simulation finds most changed
# registers, and an SMT solver settles every restructured cone that
# simulation could not tell apart (three address registers of the slave on the
# first run).
ECO1_SOLVER ?= z3
ECO1_DUMP_ENV = env TECH_LEF=$(TECH_LEF) SC_LEF='$(SC_LEF)' VALU_MACRO_LEF='$(SRAM_LEF) $(LANE_LEF)'

eco1-cones: eco1-synth
	$(call valu_stage,eco_dump_released,$(ECO1_START)/1_synth.v flow/eco/netlist_dump.tcl,$(LANE_LEF),$(ECO1_RESULTS)/released.dump,$(ECO1_DUMP_ENV) DUMP_NETLIST=$(ECO1_START)/1_synth.v DUMP_FILE=$(ECO1_RESULTS)/released.dump $(PNR_CMD) flow/eco/netlist_dump.tcl)
	$(call valu_stage,eco_dump_patched,$(ECO1_RESULTS)/1_synth.v flow/eco/netlist_dump.tcl,$(LANE_LEF),$(ECO1_RESULTS)/patched.dump,$(ECO1_DUMP_ENV) DUMP_NETLIST=$(ECO1_RESULTS)/1_synth.v DUMP_FILE=$(ECO1_RESULTS)/patched.dump $(PNR_CMD) flow/eco/netlist_dump.tcl)
	$(call valu_stage,eco_cones,$(ECO1_RESULTS)/released.dump $(ECO1_RESULTS)/patched.dump flow/eco/cone_diff.py,$(LIB_FILES),$(ECO1_RESULTS)/eco_patch.tcl,python3 flow/eco/cone_diff.py $(ECO1_RESULTS)/released.dump $(ECO1_RESULTS)/patched.dump --patch $(ECO1_RESULTS)/eco_patch.tcl --report $(ECO1_REPORTS)/eco_cones.rpt --miter $(ECO1_RESULTS)/eco_miter.smt2 --solver $(ECO1_SOLVER) --liberty $(LIB_FILES))

# The ECO on the released routed top
# The released top must be built first (make valu-final).
# Repair margins on the extracted wires, in ps
# Hold repair aims just below zero, so that it mends every real miss and
# leaves alone the start paths whose hold is narrow but met, as release 1.0.1
# signed them off. At zero or above, the repair also pads about 180 start
# endpoints across the block, which the ECO has no reason to touch.
ECO1_SETUP_MARGIN ?= 10
ECO1_HOLD_MARGIN  ?= -0.1
# Target density of the placer that spreads the new cells among the start cells
ECO1_DENSITY      ?= 0.7

eco1-layout: eco1-cones
	@test -s $(ECO1_START)/8_final.odb || { echo "eco1: no released top in $(ECO1_START), run make valu-final first"; exit 1; }
	$(call valu_stage,7_eco,$(ECO1_START)/8_final.odb $(ECO1_RESULTS)/eco_patch.tcl $(VALU_CORNER_FILES) flow/eco/eco1.tcl,$(RCX_RULES) $(VALU_DONT_USE) $(ECO1_SETUP_MARGIN) $(ECO1_HOLD_MARGIN) $(ECO1_DENSITY) $(VALU_FILL_CELLS),$(ECO1_RESULTS)/7_eco.odb,$(VALU_CORNERS_ENV) ECO_START=$(ECO1_START)/8_final.odb ECO_PATCH=$(ECO1_RESULTS)/eco_patch.tcl VALU_ECO_SETUP_MARGIN=$(ECO1_SETUP_MARGIN) VALU_ECO_HOLD_MARGIN=$(ECO1_HOLD_MARGIN) VALU_ECO_DENSITY=$(ECO1_DENSITY) $(PNR_CMD) flow/eco/eco1.tcl)

# Final checks, database, netlist, extraction and GDS, by the released top's scripts
eco1-final: eco1-layout
	@mkdir -p $(ECO1_REPORTS)
	@cp $(ECO1_START)/reports/2_floorplan.rpt $(ECO1_REPORTS)/2_floorplan.rpt
	$(call valu_stage,8_final,$(ECO1_RESULTS)/7_eco.odb $(VALU_CORNER_FILES) flow/valu/final.tcl flow/valu/clock_report.tcl flow/valu/check_m7.tcl,$(RCX_RULES),$(ECO1_RESULTS)/8_final.def,$(VALU_CORNERS_ENV) $(PNR_CMD) flow/valu/final.tcl)
	$(call valu_stage,8_final_gds,$(ECO1_RESULTS)/8_final.def $(LANE_GDS) $(LANE_LEF) flow/valu/gds_merge.py,$(SC_GDS) $(SC_LEF) $(SRAM_LEF) $(KLAYOUT_TECH_FILE),$(ECO1_RESULTS)/8_final.gds,env VALU_RESULTS=$(ECO1_RESULTS) SRAM_LEF='$(SRAM_LEF)' LANE_LEF=$(LANE_LEF) LANE_GDS=$(LANE_GDS) klayout -zz -r flow/valu/gds_merge.py)

# The viewer stays open after an error in its script, so a time limit ends it.
eco1-image: eco1-final
	$(call valu_stage,8_images,$(ECO1_RESULTS)/8_final.def $(ECO1_REPORTS)/eco_cells.rpt flow/eco/image.tcl,,$(ECO1_REPORTS)/eco_cells.png,$(VALU_ENV) TECH_LEF=$(TECH_LEF) SC_LEF='$(SC_LEF)' QT_QPA_PLATFORM=offscreen timeout 600 openroad -threads $(VALU_THREADS) -no_splash -gui flow/eco/image.tcl)

eco1: eco1-image

# The cone comparison on the real netlists and on broken copies
.PHONY: eco1-cones-check
eco1-cones-check: eco1-cones
	env ECO1_RESULTS=$(ECO1_RESULTS) LIBERTY_FILES='$(LIB_FILES)' tests/eco/run_checks.sh
