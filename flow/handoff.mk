# Hand-off set of the top

HANDOFF_THREADS ?= 4
HANDOFF_DIR     ?= build/handoff
HANDOFF_WORK    ?= build/handoff_work
HANDOFF_LOGS     = $(HANDOFF_WORK)/logs

# Signed-off databases of both levels
HANDOFF_TOP_FILES  = $(VALU_RESULTS)/8_final.odb $(VALU_RESULTS)/8_final.v $(VALU_RESULTS)/8_final.gds
HANDOFF_LANE_FILES = $(LANE_LEF) $(LANE_GDS) $(LANE_LIB_SS) $(LANE_LIB_FF) $(VALU_VIEWS)/valu_lane.v $(VALU_VIEWS)/valu_lane.spef

# Views of the top
# Each timing model and each mode's constraints come from a session with one corner loaded.
HANDOFF_CORNERS = SS FF
HANDOFF_MODES   = func shift
HANDOFF_LIBS_SS = $(VALU_LIBS_SS) $(SRAM_LIB) $(LANE_LIB_SS)
HANDOFF_LIBS_FF = $(VALU_LIBS_FF) $(SRAM_LIB) $(LANE_LIB_FF)
HANDOFF_ROLE_SS = slow
HANDOFF_ROLE_FF = fast
HANDOFF_VIEW_FILES = $(VALU_RESULTS)/8_final.odb $(VALU_SDC_FILES) flow/valu/views.tcl
HANDOFF_ENV = env NUM_CORES=$(HANDOFF_THREADS) VALU_RESULTS=$(VALU_RESULTS) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) RCX_RULES=$(RCX_RULES)

# Folder of each mode's constraints
HANDOFF_SDC_FOLDER = constraints

# Files of the set
HANDOFF_SET = valu.gds valu.lef valu.v \
  $(foreach corner,$(HANDOFF_CORNERS),valu_$(corner).spef $(foreach mode,$(HANDOFF_MODES),valu_$(mode)_$(corner).lib valu_$(mode)_$(corner).sdc)) \
  valu_lane.gds valu_lane.lef valu_lane.v valu_lane.spef valu_lane_SS.lib valu_lane_FF.lib

# Files that a grade adds to the set, each as SOURCE=NAME
HANDOFF_EXTRA ?=

# Run a hand-off stage only when its inputs or settings have changed
# $(1) stage, $(2) input files, $(3) settings, $(4) output, $(5) command
define handoff_stage
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOGS)
	@sum=$$( { sha256sum $(2); echo '$(3)'; } | sha256sum | cut -c1-64 ); \
	if [ -f $(4) ] && [ "$$(cat $(HANDOFF_WORK)/$(1).stamp 2>/dev/null)" = "$$sum" ]; then \
	  echo "handoff $(1): inputs unchanged"; \
	else \
	  rm -f $(HANDOFF_WORK)/$(1).stamp; \
	  echo "handoff $(1): running, log in $(HANDOFF_LOGS)/$(1).log"; \
	  start=$$(date +%s); \
	  if $(5) > $(HANDOFF_LOGS)/$(1).log 2>&1 && [ -s $(4) ]; then \
	    echo "$$sum" > $(HANDOFF_WORK)/$(1).stamp; \
	    echo "handoff $(1): done in $$(( $$(date +%s) - start )) s"; \
	  else \
	    tail -n 25 $(HANDOFF_LOGS)/$(1).log; echo "handoff $(1): failed, or wrote no $(4)"; exit 1; \
	  fi; \
	fi
endef

# Extraction at one corner, which the models of both modes read; $(1) corner
handoff_extract = $(call handoff_stage,extract_$(1),$(VALU_RESULTS)/8_final.odb flow/valu/views.tcl,$(HANDOFF_LIBS_$(1)) $(RCX_RULES),$(HANDOFF_DIR)/valu_$(1).spef,$(HANDOFF_ENV) CORNER_ROLE=$(HANDOFF_ROLE_$(1)) VIEW_KIND=extract VIEW_CORNER=$(1) VIEW_LIB_FILES='$(HANDOFF_LIBS_$(1))' $(PNR_CMD) flow/valu/views.tcl)

# Timing model of one mode at one corner; $(1) mode, $(2) corner
handoff_model = $(call handoff_stage,model_$(1)_$(2),$(HANDOFF_VIEW_FILES) $(HANDOFF_WORK)/model_sdc/valu_$(1).sdc $(HANDOFF_DIR)/valu_$(2).spef,$(HANDOFF_LIBS_$(2)),$(HANDOFF_DIR)/valu_$(1)_$(2).lib,$(HANDOFF_ENV) CORNER_ROLE=$(HANDOFF_ROLE_$(2)) VIEW_KIND=model VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_LIB_FILES='$(HANDOFF_LIBS_$(2))' $(PNR_CMD) flow/valu/views.tcl)

# Constraints of one mode at one corner; $(1) mode, $(2) corner
handoff_sdc = $(call handoff_stage,sdc_$(1)_$(2),$(HANDOFF_VIEW_FILES) $(HANDOFF_DIR)/valu_$(2).spef,$(HANDOFF_LIBS_$(2)),$(HANDOFF_DIR)/valu_$(1)_$(2).sdc,$(HANDOFF_ENV) CORNER_ROLE=$(HANDOFF_ROLE_$(2)) VIEW_KIND=sdc VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_SDC_FOLDER=$(HANDOFF_SDC_FOLDER) VIEW_LIB_FILES='$(HANDOFF_LIBS_$(2))' $(PNR_CMD) flow/valu/views.tcl)

# Copy a file into the set when its content has changed; $(1) source, $(2) name in the set
define handoff_copy
	@cmp -s $(1) $(HANDOFF_DIR)/$(2) || { cp $(1) $(HANDOFF_DIR)/$(2) && echo "handoff: copied $(1) to $(2)"; }
endef

.PHONY: handoff handoff-check handoff-check-lef handoff-check-liberty handoff-check-sdc handoff-check-gds handoff-check-netlist handoff-check-dropin
handoff handoff-check handoff-check-lef handoff-check-liberty handoff-check-sdc handoff-check-gds handoff-check-netlist handoff-check-dropin: NUM_CORES = $(HANDOFF_THREADS)

# The set takes the routed databases as they stand and never runs the layout
# stages, so it can't rebuild a database from a changed checkout unseen.
handoff:
	@for file in $(HANDOFF_TOP_FILES) $(HANDOFF_LANE_FILES); do \
	  test -s $$file || { echo "handoff: no $$file, run make valu-final and lane-views first"; exit 1; }; \
	done
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)/model_sdc
	@for mode in $(HANDOFF_MODES); do grep -v set_driving_cell $(HANDOFF_SDC_FOLDER)/valu_$$mode.sdc > $(HANDOFF_WORK)/model_sdc/valu_$$mode.sdc || exit 1; done
	$(call handoff_stage,abstract,$(VALU_RESULTS)/8_final.odb flow/valu/views.tcl,,$(HANDOFF_DIR)/valu.lef,$(HANDOFF_ENV) VIEW_KIND=abstract $(PNR_CMD) flow/valu/views.tcl)
	$(call handoff_extract,SS)
	$(call handoff_extract,FF)
	$(call handoff_model,func,SS)
	$(call handoff_model,shift,SS)
	$(call handoff_model,func,FF)
	$(call handoff_model,shift,FF)
	$(call handoff_sdc,func,SS)
	$(call handoff_sdc,shift,SS)
	$(call handoff_sdc,func,FF)
	$(call handoff_sdc,shift,FF)
	$(call handoff_copy,$(VALU_RESULTS)/8_final.gds,valu.gds)
	$(call handoff_copy,$(VALU_RESULTS)/8_final.v,valu.v)
	$(call handoff_copy,$(LANE_LEF),valu_lane.lef)
	$(call handoff_copy,$(LANE_GDS),valu_lane.gds)
	$(call handoff_copy,$(LANE_LIB_SS),valu_lane_SS.lib)
	$(call handoff_copy,$(LANE_LIB_FF),valu_lane_FF.lib)
	$(call handoff_copy,$(VALU_VIEWS)/valu_lane.v,valu_lane.v)
	$(call handoff_copy,$(VALU_VIEWS)/valu_lane.spef,valu_lane.spef)
	@for extra in $(HANDOFF_EXTRA); do \
	  source=$${extra%%=*}; name=$${extra#*=}; \
	  test -s $$source || { echo "handoff: no $$source"; exit 1; }; \
	  cmp -s $$source $(HANDOFF_DIR)/$$name || { cp $$source $(HANDOFF_DIR)/$$name && echo "handoff: copied $$source to $$name"; } || exit 1; \
	done
	@cd $(HANDOFF_DIR) && for file in $(HANDOFF_SET); do test -s $$file || { echo "handoff: no $$file in the set"; exit 1; }; done
	@cd $(HANDOFF_DIR) && for file in *; do \
	  case " $(HANDOFF_SET) manifest.txt " in *" $$file "*) ;; *) echo "handoff: note that $(HANDOFF_DIR)/$$file is not in the set";; esac; \
	done
	@{ echo "# Jadraque-VALU hand-off set"; $(if $(HANDOFF_RELEASE),echo "# release $(HANDOFF_RELEASE)";) \
	  echo "# commit $$(git rev-parse HEAD)"; \
	  changes=$$(git status --porcelain --untracked-files=no | wc -l); \
	  if [ "$$changes" -eq 0 ]; then echo "# working tree clean"; \
	  else echo "# working tree dirty: $$changes tracked files differ from the commit"; git status --porcelain --untracked-files=no | sed 's/^/#   /'; fi; \
	  echo "# top database $(VALU_RESULTS)/8_final.odb, sha256 $$(sha256sum $(VALU_RESULTS)/8_final.odb | cut -c1-64)"; \
	  echo "# tile views $(VALU_VIEWS)"; \
	  echo "# check the files with: grep -v '^#' manifest.txt | sha256sum -c"; \
	  (cd $(HANDOFF_DIR) && sha256sum $(HANDOFF_SET)); \
	} > $(HANDOFF_DIR)/manifest.txt.new && mv $(HANDOFF_DIR)/manifest.txt.new $(HANDOFF_DIR)/manifest.txt
	@echo "handoff: $(words $(HANDOFF_SET)) files and the manifest in $(HANDOFF_DIR)"

# Checks of the set, each on the real views and on a broken copy
# A model arc may differ from flat timing of the routed netlists and
# parasitics by 10 ps, about 1% of the core_clk period and a third of its
# setup uncertainty. A parent that closes its paths to the block on the models
# keeps that much slack, or times them flat.
HANDOFF_ARC_TOLERANCE_PS ?= 10
HANDOFF_CHECK_ENV = env PNR_CMD='$(PNR_CMD)' NUM_CORES=$(HANDOFF_THREADS) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) \
  TECH_LEF=$(TECH_LEF) SC_LEF='$(SC_LEF)' MAKE_TRACKS=$(MAKE_TRACKS) PLACE_SITE=$(PLACE_SITE) \
  LIBS_SLOW='$(VALU_LIBS_SS)' LIBS_FAST='$(VALU_LIBS_FF)' SRAM_LIBS='$(SRAM_LIB)' VALU_SDC=$(VALU_SDC) VALU_SHIFT_SDC=$(HANDOFF_SDC_FOLDER)/valu_shift.sdc \
  ARC_TOLERANCE_PS=$(HANDOFF_ARC_TOLERANCE_PS) SRAM_LEFS='$(SRAM_LEF)' FLOORPLAN_REPORT=$(VALU_REPORTS)/2_floorplan.rpt

# Abstract in a parent: pins on the parent's tracks, supply pins on M9, a net over the block on every free M7 track, every shape inside the outline
handoff-check-lef:
	@$(HANDOFF_CHECK_ENV) tests/handoff/run_checks.sh lef

# Timing models of both modes at SS and FF against flat timing of the routed netlists and parasitics
handoff-check-liberty:
	@$(HANDOFF_CHECK_ENV) tests/handoff/run_checks.sh liberty

# Constraints of each mode and corner on a parent
handoff-check-sdc:
	@$(HANDOFF_CHECK_ENV) tests/handoff/run_checks.sh sdc

# Layout: one top cell with the abstract's outline, the tiles where the floorplan placed them, no cell without layout but the SRAMs
handoff-check-gds:
	@$(HANDOFF_CHECK_ENV) tests/handoff/run_checks.sh gds

# Netlists of both levels linked with no missing cell or pin, and parasitics on every net at each corner
handoff-check-netlist:
	@$(HANDOFF_CHECK_ENV) tests/handoff/run_checks.sh netlist

# Abstract against the one that it replaces: outline, and each pin's direction, use, layers and rectangles
handoff-check-dropin:
	@$(HANDOFF_CHECK_ENV) tests/handoff/run_checks.sh dropin

# Every check, with a verdict at the end
# The base grade has no earlier abstract to compare with, so it runs no drop-in check.
HANDOFF_CHECKS = lef liberty sdc gds netlist

handoff-check:
	@failed=""; \
	for check in $(HANDOFF_CHECKS); do \
	  $(HANDOFF_CHECK_ENV) tests/handoff/run_checks.sh $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "handoff-check: failed:$$failed"; exit 1; fi; \
	echo "handoff-check: every check ran as expected"
