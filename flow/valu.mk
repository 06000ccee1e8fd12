# Top level (valu) build

include tools/valu_tools.mk

VALU_THREADS ?= 4

# Design
VALU_VERILOG   = $(filter-out rtl/valu_lane%,$(sort $(wildcard rtl/*.sv)))
VALU_SDC       = constraints/valu_func.sdc
VALU_FLOW_SDC  = constraints/valu_flow.sdc
VALU_SDC_FILES = constraints/valu_func.sdc constraints/valu_shift.sdc constraints/valu_flow.sdc

# Lane tile views, written from the tile's placed database
LANE_DB         ?= build/valu_lane/4_place.odb
LANE_SDC_FILES   = constraints/valu_lane_flow.sdc constraints/valu_lane_func.sdc constraints/valu_lane_ports.sdc
VALU_VIEWS       = build/valu/lane_views
LANE_LEF         = $(VALU_VIEWS)/valu_lane.lef
LANE_LIB_SS      = $(VALU_VIEWS)/valu_lane_SS.lib
LANE_LIB_TT      = $(VALU_VIEWS)/valu_lane_TT.lib
LANE_LIB_FF      = $(VALU_VIEWS)/valu_lane_FF.lib

# Kit views of the SRAMs
SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
SRAM_LIB = $(LIB_DIR)/fakeram7_64x256.lib $(LIB_DIR)/fakeram_256x128.lib

# Standard cells at each corner
VALU_LIBS_SS = $(LIB_FILES)
VALU_LIBS_TT = $(subst _SS_,_TT_,$(LIB_FILES))
VALU_LIBS_FF = $(subst _SS_,_FF_,$(LIB_FILES))

# Cells kept out
# The reset synchronizers need the kit's only flop with an asynchronous reset, so it stays in use at the top.
VALU_DONT_USE       = $(filter-out DFFASRHQNx1_ASAP7*,$(DONT_USE_CELLS))
VALU_SYNTH_DONT_USE = $(VALU_DONT_USE) SDF*

# Floorplan, grid and placement
VALU_PLACE_DENSITY ?= 0.55

# Outputs
VALU_RESULTS = build/valu
VALU_REPORTS = $(VALU_RESULTS)/reports
VALU_LOGS    = $(VALU_RESULTS)/logs

VALU_ENV = env NUM_CORES=$(VALU_THREADS) CORNER_ROLE=slow LANE_DB=$(LANE_DB) \
  VALU_RESULTS=$(VALU_RESULTS) VALU_REPORTS=$(VALU_REPORTS) VALU_VIEWS=$(VALU_VIEWS) \
  VALU_VERILOG='$(VALU_VERILOG)' VALU_SDC=$(VALU_SDC) VALU_FLOW_SDC=$(VALU_FLOW_SDC) VALU_DONT_USE='$(VALU_DONT_USE)' \
  VALU_MACRO_LEF='$(SRAM_LEF) $(LANE_LEF)' VALU_MACRO_LIB='$(SRAM_LIB) $(LANE_LIB_SS)' \
  VALU_PLACE_DENSITY=$(VALU_PLACE_DENSITY)

# Run a stage only when its inputs or settings have changed
# $(1) stage, $(2) input files, $(3) settings, $(4) output, $(5) command
define valu_stage
	@mkdir -p $(VALU_RESULTS) $(VALU_REPORTS) $(VALU_LOGS)
	@sum=$$( { sha256sum $(2); echo '$(3)'; } | sha256sum | cut -c1-64 ); \
	if [ -f $(4) ] && [ "$$(cat $(VALU_RESULTS)/$(1).stamp 2>/dev/null)" = "$$sum" ]; then \
	  echo "valu $(1): inputs unchanged"; \
	else \
	  rm -f $(VALU_RESULTS)/$(1).stamp; \
	  echo "valu $(1): running, log in $(VALU_LOGS)/$(1).log"; \
	  start=$$(date +%s); \
	  if $(5) > $(VALU_LOGS)/$(1).log 2>&1; then \
	    echo "$$sum" > $(VALU_RESULTS)/$(1).stamp; \
	    echo "valu $(1): done in $$(( $$(date +%s) - start )) s"; \
	  else \
	    tail -n 25 $(VALU_LOGS)/$(1).log; echo "valu $(1): failed"; exit 1; \
	  fi; \
	fi
endef

VALU_TARGETS = valu-views valu-synth valu-floorplan valu-pdn valu-place valu-route-estimate valu-image
.PHONY: $(VALU_TARGETS) valu-clean
$(VALU_TARGETS): NUM_CORES = $(VALU_THREADS)

# Tile views
# The timing models come from the tile's own constraints without their driving cells, which would otherwise be counted into every arc, one corner to a session.
valu-views:
	@test -f $(LANE_DB) || { echo "valu views: no tile database $(LANE_DB)"; exit 1; }
	@mkdir -p $(VALU_VIEWS)/sdc
	@for sdc in $(LANE_SDC_FILES); do grep -v set_driving_cell $$sdc > $(VALU_VIEWS)/sdc/$$(basename $$sdc); done
	$(call valu_stage,0_views_SS,$(LANE_DB) $(LANE_SDC_FILES) flow/valu/lane_views.tcl,$(VALU_LIBS_SS),$(LANE_LIB_SS),$(VALU_ENV) VIEW_CORNER=SS VIEW_LIBS='$(VALU_LIBS_SS)' $(PNR_CMD) flow/valu/lane_views.tcl)
	$(call valu_stage,0_views_TT,$(LANE_DB) $(LANE_SDC_FILES) flow/valu/lane_views.tcl,$(VALU_LIBS_TT),$(LANE_LIB_TT),$(VALU_ENV) VIEW_CORNER=TT VIEW_LIBS='$(VALU_LIBS_TT)' $(PNR_CMD) flow/valu/lane_views.tcl)
	$(call valu_stage,0_views_FF,$(LANE_DB) $(LANE_SDC_FILES) flow/valu/lane_views.tcl,$(VALU_LIBS_FF),$(LANE_LIB_FF),$(VALU_ENV) VIEW_CORNER=FF VIEW_LIBS='$(VALU_LIBS_FF)' $(PNR_CMD) flow/valu/lane_views.tcl)

valu-synth: valu-views
	$(call valu_stage,1_synth,$(VALU_VERILOG) $(VALU_SDC_FILES) $(LANE_LIB_SS) tools/synth_valu.tcl,$(LIB_FILES) $(SRAM_LIB) $(VALU_SYNTH_DONT_USE),$(VALU_RESULTS)/1_synth.v,$(VALU_ENV) VALU_DONT_USE='$(VALU_SYNTH_DONT_USE)' $(SYNTH_VALU_CMD))

valu-floorplan: valu-synth
	$(call valu_stage,2_floorplan,$(VALU_RESULTS)/1_synth.v $(VALU_SDC_FILES) $(LANE_LEF) flow/valu/load.tcl flow/valu/floorplan.tcl flow/valu/scan_swap.tcl,$(LIB_FILES) $(SRAM_LEF),$(VALU_RESULTS)/2_floorplan.odb,$(VALU_ENV) $(PNR_CMD) flow/valu/floorplan.tcl)

valu-pdn: valu-floorplan
	$(call valu_stage,3_pdn,$(VALU_RESULTS)/2_floorplan.odb flow/valu/load.tcl flow/valu/pdn.tcl flow/valu/check_m7.tcl,,$(VALU_RESULTS)/3_pdn.odb,$(VALU_ENV) $(PNR_CMD) flow/valu/pdn.tcl)

valu-place: valu-pdn
	$(call valu_stage,4_place,$(VALU_RESULTS)/3_pdn.odb $(VALU_SDC_FILES) $(LANE_LIB_SS) flow/valu/load.tcl flow/valu/place.tcl flow/valu/report.tcl,$(LIB_FILES) $(VALU_DONT_USE) $(VALU_PLACE_DENSITY),$(VALU_RESULTS)/4_place.odb,$(VALU_ENV) $(PNR_CMD) flow/valu/place.tcl)

# Global route of the placed top, for its congestion over the spine
valu-route-estimate: valu-place
	$(call valu_stage,5_groute,$(VALU_RESULTS)/4_place.odb flow/valu/load.tcl flow/valu/groute.tcl flow/valu/check_m7.tcl flow/valu/report.tcl,,$(VALU_RESULTS)/5_groute.odb,$(VALU_ENV) $(PNR_CMD) flow/valu/groute.tcl)
	@sed -n '/Final congestion report/,/^Total/p' $(VALU_LOGS)/5_groute.log > $(VALU_REPORTS)/5_groute_layers.rpt
	@cat $(VALU_REPORTS)/5_groute_layers.rpt $(VALU_REPORTS)/5_groute_spine.rpt

# The place-and-route tool draws no pictures, so OpenROAD's viewer reads the DEF. The viewer stays open after an error in its script, so a time limit ends it.
valu-image: valu-route-estimate
	$(call valu_stage,5_images,$(VALU_RESULTS)/4_place.def flow/valu/image.tcl,,$(VALU_REPORTS)/4_place.png,$(VALU_ENV) TECH_LEF=$(TECH_LEF) SC_LEF='$(SC_LEF)' QT_QPA_PLATFORM=offscreen timeout 600 openroad -threads $(VALU_THREADS) -no_splash -gui flow/valu/image.tcl)

valu-clean:
	rm -rf $(VALU_RESULTS)

# Run a scratch script in a top layout session, as: make valu-run SCRIPT=file.tcl
valu-run:
	$(VALU_ENV) $(PNR_CMD) $(SCRIPT)
