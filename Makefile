# Jadraque-VALU build

DESIGN_NAME ?= valu_lane
NUM_CORES   ?= 8
FLOW_HOME   ?= /opt/orfs/flow

include tools/tools.mk
include tools/equiv_lane.mk
include tests/netlist.mk
include tools/fourstate.mk
include flow/valu.mk
include flow/handoff.mk
include tests/targets/targets.mk
include tests/spares/spares.mk
include flow/eco.mk
include flow/eco_checks.mk
include flow/eco2.mk

# Design
VERILOG_FILES    = $(sort $(wildcard rtl/valu_lane*.sv)) rtl/valu_clock_gate.sv
SYNTH_PARAMETERS ?=
SDC_FILE         = constraints/valu_lane_func.sdc
FLOW_SDC_FILE    = constraints/valu_lane_flow.sdc
SDC_FILES        = $(wildcard constraints/valu_lane_*.sdc)

# Platform, slow corner, RVT first
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR      = $(PLATFORM_DIR)/lib/NLDM
VT_LIST      ?= RVT LVT
LIB_FILES    = $(foreach vt,$(VT_LIST),$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                 $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
TECH_LEF     = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEF       = $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef)
MAKE_TRACKS  = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
SET_RC_TCL   = $(PLATFORM_DIR)/setRC.tcl
RCX_RULES    = $(PLATFORM_DIR)/rcx_patterns.rules
SC_GDS       = $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_220121a.gds)
KLAYOUT_TECH_FILE = $(PLATFORM_DIR)/KLayout/asap7.lyt
PLACE_SITE   = asap7sc7p5t
TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
TIELO_CELL   = TIELOx1_ASAP7_75t_R
LOCKUP_CELL  = DLLx1_ASAP7_75t_R

# Cells kept out: the kit's congested sizes, and flops without a scan twin
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQNx1_ASAP7*

# Floorplan and placement
# The outline is frozen. A netlist whose starting utilization leaves the band stops the floorplan.
TILE_UTILIZATION_BAND = 57 59
TILE_WIDTH           = 66.528
TILE_HEIGHT          = 51.84
# Placement density at the least that the placer takes for this outline
# With the sign of an unused term masked, 0.68 left 11 tracks of horizontal overflow on M2 and M4 near the lane edge.
PLACE_DENSITY     ?= 0.65
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M5

# Corners from the clock tree on
CORNERS           = slow fast
SLOW_LIB_FILES    = $(LIB_FILES)
FAST_LIB_FILES    = $(subst _SS_,_FF_,$(LIB_FILES))
TYPICAL_LIB_FILES = $(subst _SS_,_TT_,$(LIB_FILES))

# Clock tree and timing repair
MIN_CLOCK_ROUTING_LAYER = M4
CTS_BUFFERS          = BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R
CTS_ROOT_BUFFER      = BUFx12f_ASAP7_75t_R
CTS_CLUSTER_SIZE     = 20
CTS_CLUSTER_DIAMETER = 25
CTS_MAX_SKEW         = 20
HOLD_MARGIN          = 10

# Routing
ROUTING_ADJUSTMENT = 0.25
FILL_CELLS         = $(foreach vt,R L,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
                       $(foreach size,1 2 4 6 10,DECAPx$(size)_ASAP7_75t_$(vt)))

# Spare cells, none in this grade
SPARE_GATES    =
SPARE_FILES    =
SPARE_SETTINGS =

# Sign-off configurations of both levels
LANE_SIGNOFF_CONFIG = signoff/valu_lane.toml
VALU_SIGNOFF_CONFIG = signoff/valu.toml

# Outputs
RESULTS_DIR = build/$(DESIGN_NAME)
REPORTS_DIR = $(RESULTS_DIR)/reports
LOG_DIR     = $(RESULTS_DIR)/logs

# Speed grade
# GRADE=1200 takes the settings of the 1,200 MHz grade, which builds in its own folders.
GRADE ?=
ifeq ($(GRADE),1200)
include flow/grade_1200.mk
endif

export DESIGN_NAME NUM_CORES FLOW_HOME VERILOG_FILES SYNTH_PARAMETERS SDC_FILE FLOW_SDC_FILE
export PLATFORM_DIR LIB_FILES TECH_LEF SC_LEF SC_GDS KLAYOUT_TECH_FILE MAKE_TRACKS SET_RC_TCL RCX_RULES PLACE_SITE TAP_CELL_NAME TIELO_CELL LOCKUP_CELL
export DONT_USE_CELLS TILE_UTILIZATION_BAND TILE_WIDTH TILE_HEIGHT PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER
export CORNERS SLOW_LIB_FILES FAST_LIB_FILES TYPICAL_LIB_FILES
export MIN_CLOCK_ROUTING_LAYER CTS_BUFFERS CTS_ROOT_BUFFER CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_MAX_SKEW HOLD_MARGIN
export ROUTING_ADJUSTMENT FILL_CELLS
export RESULTS_DIR REPORTS_DIR LOG_DIR

# Run a stage only when its inputs or settings have changed
# $(1) stage, $(2) input files, $(3) settings, $(4) output, $(5) command
define stage
	@mkdir -p $(RESULTS_DIR) $(REPORTS_DIR) $(LOG_DIR)
	@sum=$$( { sha256sum $(2); echo '$(3) $(5)'; } | sha256sum | cut -c1-64 ); \
	if [ -f $(4) ] && [ "$$(cat $(RESULTS_DIR)/$(1).stamp 2>/dev/null)" = "$$sum" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(RESULTS_DIR)/$(1).stamp; \
	  echo "$(1): running, log in $(LOG_DIR)/$(1).log"; \
	  start=$$(date +%s); \
	  if $(5) > $(LOG_DIR)/$(1).log 2>&1 && [ -s $(4) ]; then \
	    echo "$$sum" > $(RESULTS_DIR)/$(1).stamp; \
	    echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	  else \
	    tail -n 25 $(LOG_DIR)/$(1).log; echo "$(1): failed, or wrote no $(4)"; exit 1; \
	  fi; \
	fi
endef

.PHONY: synth floorplan pdn place cts groute route final lane-views image image-route equiv check-floorplan ci-lane clean
.DEFAULT_GOAL := place

synth:
	$(call stage,1_synth,$(VERILOG_FILES) $(SDC_FILES) $(SDC_FILE) tools/synthesis.tcl,$(SYNTH_PARAMETERS) $(LIB_FILES) $(SC_LEF) $(DONT_USE_CELLS),$(RESULTS_DIR)/1_synth.v,$(SYNTH_CMD))

floorplan: synth
	$(call stage,2_floorplan,$(RESULTS_DIR)/1_synth.v $(SDC_FILES) $(FLOW_SDC_FILE) flow/load.tcl flow/floorplan.tcl flow/scan_swap.tcl,$(LIB_FILES) $(SC_LEF) $(DONT_USE_CELLS) $(TILE_UTILIZATION_BAND) $(TILE_WIDTH) $(TILE_HEIGHT) $(TAP_CELL_NAME) $(TIELO_CELL),$(RESULTS_DIR)/2_floorplan.odb,$(PNR_CMD) flow/floorplan.tcl)

pdn: floorplan
	$(call stage,3_pdn,$(RESULTS_DIR)/2_floorplan.odb flow/load.tcl flow/pdn.tcl,$(LIB_FILES),$(RESULTS_DIR)/3_pdn.odb,$(PNR_CMD) flow/pdn.tcl)

place: pdn
	$(call stage,4_place,$(RESULTS_DIR)/3_pdn.odb $(SDC_FILES) $(FLOW_SDC_FILE) flow/load.tcl flow/place.tcl flow/scan_stitch.tcl $(SPARE_FILES),$(LIB_FILES) $(DONT_USE_CELLS) $(LOCKUP_CELL) $(PLACE_DENSITY) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(SPARE_SETTINGS),$(RESULTS_DIR)/4_place.odb,$(PNR_CMD) flow/place.tcl)

cts: place
	$(call stage,5_cts,$(RESULTS_DIR)/4_place.odb $(SDC_FILES) $(FLOW_SDC_FILE) flow/load.tcl flow/cts.tcl flow/check_placed.tcl flow/clock_report.tcl,$(SLOW_LIB_FILES) $(FAST_LIB_FILES) $(DONT_USE_CELLS) $(MIN_CLOCK_ROUTING_LAYER) $(CTS_BUFFERS) $(CTS_ROOT_BUFFER) $(CTS_CLUSTER_SIZE) $(CTS_CLUSTER_DIAMETER) $(CTS_MAX_SKEW) $(HOLD_MARGIN),$(RESULTS_DIR)/5_cts.odb,$(PNR_CMD) flow/cts.tcl)

groute: cts
	$(call stage,6_groute,$(RESULTS_DIR)/5_cts.odb $(SDC_FILES) $(FLOW_SDC_FILE) flow/load.tcl flow/groute.tcl flow/check_placed.tcl,$(SLOW_LIB_FILES) $(FAST_LIB_FILES) $(DONT_USE_CELLS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_ROUTING_LAYER) $(ROUTING_ADJUSTMENT) $(HOLD_MARGIN),$(RESULTS_DIR)/6_groute.odb,$(PNR_CMD) flow/groute.tcl)
	@sed -n '/Final congestion report/,/^Total/p' $(LOG_DIR)/6_groute.log > $(REPORTS_DIR)/6_groute_overflow.rpt
	@cat $(REPORTS_DIR)/6_groute_overflow.rpt

route: groute
	$(call stage,7_route,$(RESULTS_DIR)/6_groute.odb $(SDC_FILES) $(FLOW_SDC_FILE) flow/load.tcl flow/route.tcl,$(SLOW_LIB_FILES) $(FAST_LIB_FILES) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_ROUTING_LAYER) $(FILL_CELLS),$(RESULTS_DIR)/7_route.odb,$(PNR_CMD) flow/route.tcl)

final: route
	$(call stage,8_final,$(RESULTS_DIR)/7_route.odb $(SDC_FILES) $(FLOW_SDC_FILE) flow/load.tcl flow/final.tcl flow/clock_report.tcl,$(SLOW_LIB_FILES) $(FAST_LIB_FILES) $(RCX_RULES),$(RESULTS_DIR)/8_final.odb,$(PNR_CMD) flow/final.tcl)
	$(call stage,8_final_gds,$(RESULTS_DIR)/8_final.def flow/gds_merge.py,$(SC_GDS) $(SC_LEF) $(KLAYOUT_TECH_FILE),$(RESULTS_DIR)/8_final.gds,klayout -zz -r flow/gds_merge.py)

# Views for the top, each timing model in a session of its own
# The models come from the layout's constraints without their driving cells, which would be counted into every arc.
VIEWS_DIR = $(RESULTS_DIR)/views
export VIEWS_DIR
VIEW_STAGE = $(RESULTS_DIR)/8_final.odb $(RESULTS_DIR)/8_final.spef $(SDC_FILES) flow/views.tcl

lane-views: final
	@mkdir -p $(VIEWS_DIR)/sdc
	@for sdc in $(SDC_FILES); do grep -v set_driving_cell $$sdc > $(VIEWS_DIR)/sdc/$$(basename $$sdc); done
	$(call stage,9_views_SS,$(VIEW_STAGE),$(SLOW_LIB_FILES),$(VIEWS_DIR)/$(DESIGN_NAME)_SS.lib,env VIEW_CORNER=SS VIEW_LIB_FILES='$(SLOW_LIB_FILES)' $(PNR_CMD) flow/views.tcl)
	$(call stage,9_views_TT,$(VIEW_STAGE),$(TYPICAL_LIB_FILES),$(VIEWS_DIR)/$(DESIGN_NAME)_TT.lib,env VIEW_CORNER=TT VIEW_LIB_FILES='$(TYPICAL_LIB_FILES)' $(PNR_CMD) flow/views.tcl)
	$(call stage,9_views_FF,$(VIEW_STAGE),$(FAST_LIB_FILES),$(VIEWS_DIR)/$(DESIGN_NAME)_FF.lib,env VIEW_CORNER=FF VIEW_LIB_FILES='$(FAST_LIB_FILES)' $(PNR_CMD) flow/views.tcl)
	@test -s $(VIEWS_DIR)/$(DESIGN_NAME).lef || { echo "lane-views: no abstract"; exit 1; }
	@cp $(RESULTS_DIR)/8_final.gds $(VIEWS_DIR)/$(DESIGN_NAME).gds
	@cp $(RESULTS_DIR)/8_final.v $(VIEWS_DIR)/$(DESIGN_NAME).v
	@cp $(RESULTS_DIR)/8_final.spef $(VIEWS_DIR)/$(DESIGN_NAME).spef
	@cp $(REPORTS_DIR)/clock_insertion.rpt $(VIEWS_DIR)/
	@echo "lane-views: written to $(VIEWS_DIR)"; ls $(VIEWS_DIR)

# The place-and-route tool draws no pictures, so OpenROAD's viewer reads the DEF
image: place
	$(call stage,4_place_image,$(RESULTS_DIR)/4_place.def flow/image.tcl,,$(REPORTS_DIR)/4_place.png,env QT_QPA_PLATFORM=offscreen IMAGE_STAGE=4_place openroad -threads $(NUM_CORES) -no_splash -gui -log $(LOG_DIR)/4_place_image_viewer.log flow/image.tcl)

image-route: final
	$(call stage,8_final_image,$(RESULTS_DIR)/8_final.def flow/image.tcl,,$(REPORTS_DIR)/8_final.png,env QT_QPA_PLATFORM=offscreen IMAGE_STAGE=8_final openroad -threads $(NUM_CORES) -no_splash -gui -log $(LOG_DIR)/8_final_image_viewer.log flow/image.tcl)

# Equivalence of the placed netlist with the RTL
equiv: place
	$(equiv_lane)

# Floorplan and scan targets, on the placed tile and on broken copies of it
check-floorplan: place
	env PNR_CMD='$(PNR_CMD)' tests/floorplan/run_checks.sh

# The tile's share of continuous integration, from a clean build folder
ci-lane:
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory clean && \
	  $(MAKE) --no-print-directory place && \
	  $(MAKE) --no-print-directory check-floorplan && \
	  $(MAKE) --no-print-directory equiv && \
	  signoff run $(LANE_SIGNOFF_CONFIG) -j $(NUM_CORES) --early $(RESULTS_DIR)/4_place.def --out build/signoff/early_$(notdir $(RESULTS_DIR)); \
	then echo "ci-lane: passed in $$(( $$(date +%s) - start )) s"; \
	else echo "ci-lane: FAILED after $$(( $$(date +%s) - start )) s"; exit 1; fi

clean:
	rm -rf $(RESULTS_DIR)

# Any target of the 1,200 MHz grade
g1200-%:
	@$(MAKE) --no-print-directory GRADE=1200 $*
include signoff.mk
include ci.mk
