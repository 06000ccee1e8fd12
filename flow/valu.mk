# Top level (valu) build

include tools/valu_tools.mk

VALU_THREADS ?= 8

# Design
VALU_VERILOG   = $(filter-out rtl/valu_lane%,$(sort $(wildcard rtl/*.sv)))
VALU_SDC       = constraints/valu_func.sdc
VALU_FLOW_SDC  = constraints/valu_flow.sdc
VALU_SDC_FILES = constraints/valu_func.sdc constraints/valu_shift.sdc constraints/valu_flow.sdc

# Lane tile views, from the routed and signed-off tile
VALU_VIEWS  = build/valu_lane/views
LANE_LEF    = $(VALU_VIEWS)/valu_lane.lef
LANE_LIB_SS = $(VALU_VIEWS)/valu_lane_SS.lib
LANE_LIB_TT = $(VALU_VIEWS)/valu_lane_TT.lib
LANE_LIB_FF = $(VALU_VIEWS)/valu_lane_FF.lib
LANE_GDS    = $(VALU_VIEWS)/valu_lane.gds
LANE_CLOCK  = $(VALU_VIEWS)/clock_insertion.rpt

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
# The die is frozen at the specification's outline.
VALU_DIE_WIDTH  = 367.632
VALU_DIE_HEIGHT = 231.12
# Channel between the east pair's SRAMs, in um
# At 10 um, as in the other pairs, global routing left up to 5 tracks of
# vertical overflow there; 13 and 17 um left one track at the SRAM's edge.
VALU_EAST_PAIR_CHANNEL ?= 15.0
# The spine's rows are about a tenth full, so a low target density spreads
# the cells, which left less overflow at the SRAM pin edges than 0.55 did.
VALU_PLACE_DENSITY ?= 0.40
# Cell density inside the SRAM pair channels, in percent
VALU_CHANNEL_DENSITY ?= 50
# Cell density above and below the east pair, in percent
VALU_EAST_DENSITY ?= 40

# Clock tree, repair and routing
VALU_HOLD_MARGIN     ?= 10
# Setup margin on the global routes
# Extraction read the load port paths 9 ps worse than the global-route
# estimate, so repair there aims at 15 ps.
VALU_SETUP_MARGIN    ?= 15
# Hold margin of the repair on the extracted wires
VALU_ECO_HOLD_MARGIN ?= 5
# Setup margin of a repair on the extracted wires, none where empty
VALU_ECO_SETUP_MARGIN ?=
# Overflow allowed after repair on the global routes, in tracks
VALU_OVERFLOW_TRACKS ?= 0
VALU_FILL_CELLS  = $(FILL_CELLS)

# Outputs
VALU_RESULTS = build/valu
VALU_REPORTS = $(VALU_RESULTS)/reports
VALU_LOGS    = $(VALU_RESULTS)/logs

VALU_ENV = env NUM_CORES=$(VALU_THREADS) CORNER_ROLE=slow \
  VALU_RESULTS=$(VALU_RESULTS) VALU_REPORTS=$(VALU_REPORTS) VALU_VIEWS=$(VALU_VIEWS) LANE_CLOCK=$(LANE_CLOCK) \
  VALU_VERILOG='$(VALU_VERILOG)' VALU_SDC=$(VALU_SDC) VALU_FLOW_SDC=$(VALU_FLOW_SDC) VALU_DONT_USE='$(VALU_DONT_USE)' \
  VALU_MACRO_LEF='$(SRAM_LEF) $(LANE_LEF)' VALU_MACRO_LIB='$(SRAM_LIB) $(LANE_LIB_SS)' \
  VALU_SLOW_LIBS='$(VALU_LIBS_SS) $(SRAM_LIB) $(LANE_LIB_SS)' VALU_FAST_LIBS='$(VALU_LIBS_FF) $(SRAM_LIB) $(LANE_LIB_FF)' \
  VALU_DIE_WIDTH=$(VALU_DIE_WIDTH) VALU_DIE_HEIGHT=$(VALU_DIE_HEIGHT) VALU_EAST_PAIR_CHANNEL=$(VALU_EAST_PAIR_CHANNEL) VALU_PLACE_DENSITY=$(VALU_PLACE_DENSITY) VALU_CHANNEL_DENSITY=$(VALU_CHANNEL_DENSITY) VALU_EAST_DENSITY=$(VALU_EAST_DENSITY) VALU_HOLD_MARGIN=$(VALU_HOLD_MARGIN) VALU_SETUP_MARGIN=$(VALU_SETUP_MARGIN) VALU_ECO_HOLD_MARGIN=$(VALU_ECO_HOLD_MARGIN) VALU_ECO_SETUP_MARGIN=$(VALU_ECO_SETUP_MARGIN) VALU_OVERFLOW_TRACKS=$(VALU_OVERFLOW_TRACKS) VALU_FILL_CELLS='$(VALU_FILL_CELLS)' \
  VALU_LAYOUT_SETTINGS=$(VALU_LAYOUT_SETTINGS)

# Both corners from the clock tree on
# The SDC then scales the SRAM arcs for setup at SS and for hold at FF in one session.
VALU_CORNERS_ENV = $(VALU_ENV) CORNER_ROLE=layout VALU_CORNERS='slow fast'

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
	  if $(5) > $(VALU_LOGS)/$(1).log 2>&1 && [ -s $(4) ]; then \
	    echo "$$sum" > $(VALU_RESULTS)/$(1).stamp; \
	    echo "valu $(1): done in $$(( $$(date +%s) - start )) s"; \
	  else \
	    tail -n 25 $(VALU_LOGS)/$(1).log; echo "valu $(1): failed, or wrote no $(4)"; exit 1; \
	  fi; \
	fi
endef

VALU_TARGETS = valu-views valu-synth valu-floorplan valu-pdn valu-place valu-route-estimate valu-image \
  valu-cts valu-groute valu-route valu-eco valu-final valu-image-route
.PHONY: $(VALU_TARGETS) valu-clean valu-run
$(VALU_TARGETS): NUM_CORES = $(VALU_THREADS)

# Files that every layout stage reads
VALU_LAYOUT_FILES = $(VALU_SDC_FILES) $(LANE_LIB_SS) flow/valu/load.tcl flow/valu/routing_layers.tcl $(VALU_LAYOUT_SETTINGS)
VALU_CORNER_FILES = $(VALU_LAYOUT_FILES) $(LANE_LIB_FF) $(LANE_CLOCK) flow/valu/report.tcl

# Tile views
# They come from the routed tile, written by make lane-views. Building them from here would run the tile's stages with the top's thread count, which the tile's stamps count as a change.
valu-views:
	@for view in $(LANE_LEF) $(LANE_LIB_SS) $(LANE_LIB_TT) $(LANE_LIB_FF) $(LANE_GDS) $(LANE_CLOCK); do \
	  test -s $$view || { echo "valu views: no $$view, run make lane-views first"; exit 1; }; \
	done
	@echo "valu views: routed tile views in $(VALU_VIEWS)"

valu-synth: valu-views
	$(call valu_stage,1_synth,$(VALU_VERILOG) $(VALU_SDC_FILES) $(LANE_LIB_SS) tools/synth_valu.tcl,$(LIB_FILES) $(SRAM_LIB) $(VALU_SYNTH_DONT_USE),$(VALU_RESULTS)/1_synth.v,$(VALU_ENV) VALU_DONT_USE='$(VALU_SYNTH_DONT_USE)' $(SYNTH_VALU_CMD))

valu-floorplan: valu-synth
	$(call valu_stage,2_floorplan,$(VALU_RESULTS)/1_synth.v $(VALU_LAYOUT_FILES) $(LANE_LEF) flow/valu/floorplan.tcl flow/valu/scan_swap.tcl,$(LIB_FILES) $(SRAM_LEF) $(VALU_DIE_WIDTH) $(VALU_DIE_HEIGHT) $(VALU_EAST_PAIR_CHANNEL),$(VALU_RESULTS)/2_floorplan.odb,$(VALU_ENV) $(PNR_CMD) flow/valu/floorplan.tcl)

valu-pdn: valu-floorplan
	$(call valu_stage,3_pdn,$(VALU_RESULTS)/2_floorplan.odb flow/valu/load.tcl flow/valu/pdn.tcl flow/valu/check_m7.tcl,,$(VALU_RESULTS)/3_pdn.odb,$(VALU_ENV) $(PNR_CMD) flow/valu/pdn.tcl)

valu-place: valu-pdn
	$(call valu_stage,4_place,$(VALU_RESULTS)/3_pdn.odb $(VALU_LAYOUT_FILES) flow/valu/place.tcl flow/valu/scan_stitch.tcl flow/valu/report.tcl,$(LIB_FILES) $(VALU_DONT_USE) $(VALU_PLACE_DENSITY) $(VALU_CHANNEL_DENSITY) $(VALU_EAST_DENSITY) $(VALU_SPARE_SETTINGS),$(VALU_RESULTS)/4_place.odb,$(VALU_ENV) $(PNR_CMD) flow/valu/place.tcl)

# Global route of the placed top, for its congestion over the spine
valu-route-estimate: valu-place
	$(call valu_stage,4_route_estimate,$(VALU_RESULTS)/4_place.odb $(VALU_LAYOUT_FILES) flow/valu/route_estimate.tcl flow/valu/congestion.tcl flow/valu/check_m7.tcl flow/valu/report.tcl,,$(VALU_RESULTS)/4_route_estimate.guide,$(VALU_ENV) $(PNR_CMD) flow/valu/route_estimate.tcl)
	@sed -n '/Final congestion report/,/^Total/p' $(VALU_LOGS)/4_route_estimate.log > $(VALU_REPORTS)/4_route_estimate_layers.rpt
	@cat $(VALU_REPORTS)/4_route_estimate_layers.rpt $(VALU_REPORTS)/4_route_estimate_spine.rpt

# The place-and-route tool draws no pictures, so OpenROAD's viewer reads the DEF. The viewer stays open after an error in its script, so a time limit ends it.
valu-image: valu-route-estimate
	$(call valu_stage,4_images,$(VALU_RESULTS)/4_place.def flow/valu/image.tcl,,$(VALU_REPORTS)/4_place.png,$(VALU_ENV) IMAGE_STAGE=4_place CONGESTION_STAGE=4_route_estimate TECH_LEF=$(TECH_LEF) SC_LEF='$(SC_LEF)' QT_QPA_PLATFORM=offscreen timeout 600 openroad -threads $(VALU_THREADS) -no_splash -gui flow/valu/image.tcl)

# Clock tree, with setup repaired at SS and hold at FF
valu-cts: valu-place
	$(call valu_stage,5_cts,$(VALU_RESULTS)/4_place.odb $(VALU_CORNER_FILES) flow/valu/cts.tcl flow/valu/clock_report.tcl,$(VALU_LIBS_FF) $(VALU_DONT_USE) $(VALU_HOLD_MARGIN),$(VALU_RESULTS)/5_cts.odb,$(VALU_CORNERS_ENV) $(PNR_CMD) flow/valu/cts.tcl)

# Global route, repair on its wires, antenna check
valu-groute: valu-cts
	$(call valu_stage,6_groute,$(VALU_RESULTS)/5_cts.odb $(VALU_CORNER_FILES) flow/valu/groute.tcl flow/valu/congestion.tcl flow/valu/check_m7.tcl,$(VALU_DONT_USE) $(VALU_HOLD_MARGIN) $(VALU_SETUP_MARGIN) $(VALU_OVERFLOW_TRACKS),$(VALU_RESULTS)/6_groute.odb,$(VALU_CORNERS_ENV) $(PNR_CMD) flow/valu/groute.tcl)
	@sed -n '/Final congestion report/,/^Total/p' $(VALU_LOGS)/6_groute.log > $(VALU_REPORTS)/6_groute_layers.rpt
	@cat $(VALU_REPORTS)/6_groute_layers.rpt $(VALU_REPORTS)/6_groute_spine.rpt

# Fill and detailed route
valu-route: valu-groute
	$(call valu_stage,7_route,$(VALU_RESULTS)/6_groute.odb $(VALU_CORNER_FILES) flow/valu/route.tcl,$(VALU_FILL_CELLS),$(VALU_RESULTS)/7_route.odb,$(VALU_CORNERS_ENV) $(PNR_CMD) flow/valu/route.tcl)

# Hold repair on the extracted wires of the routed top
valu-eco: valu-route
	$(call valu_stage,7_eco,$(VALU_RESULTS)/7_route.odb $(VALU_CORNER_FILES) flow/valu/eco.tcl,$(RCX_RULES) $(VALU_DONT_USE) $(VALU_ECO_HOLD_MARGIN) $(VALU_ECO_SETUP_MARGIN) $(VALU_FILL_CELLS),$(VALU_RESULTS)/7_eco.odb,$(VALU_CORNERS_ENV) $(PNR_CMD) flow/valu/eco.tcl)

# Final checks, database, netlist and extraction, then the GDS with the tile's and the SRAMs' own
valu-final: valu-eco
	$(call valu_stage,8_final,$(VALU_RESULTS)/7_eco.odb $(VALU_CORNER_FILES) flow/valu/final.tcl flow/valu/clock_report.tcl flow/valu/check_m7.tcl,$(RCX_RULES),$(VALU_RESULTS)/8_final.def,$(VALU_CORNERS_ENV) $(PNR_CMD) flow/valu/final.tcl)
	$(call valu_stage,8_final_gds,$(VALU_RESULTS)/8_final.def $(LANE_GDS) $(LANE_LEF) flow/valu/gds_merge.py,$(SC_GDS) $(SC_LEF) $(SRAM_LEF) $(KLAYOUT_TECH_FILE),$(VALU_RESULTS)/8_final.gds,env VALU_RESULTS=$(VALU_RESULTS) SRAM_LEF='$(SRAM_LEF)' LANE_LEF=$(LANE_LEF) LANE_GDS=$(LANE_GDS) klayout -zz -r flow/valu/gds_merge.py)

valu-image-route: valu-final
	$(call valu_stage,8_images,$(VALU_RESULTS)/8_final.def flow/valu/image.tcl,,$(VALU_REPORTS)/8_final.png,$(VALU_ENV) IMAGE_STAGE=8_final CONGESTION_STAGE=6_groute TECH_LEF=$(TECH_LEF) SC_LEF='$(SC_LEF)' QT_QPA_PLATFORM=offscreen timeout 600 openroad -threads $(VALU_THREADS) -no_splash -gui flow/valu/image.tcl)

valu-clean:
	rm -rf $(VALU_RESULTS)

# Run a scratch script in a top layout session, as: make valu-run SCRIPT=file.tcl
valu-run:
	$(VALU_CORNERS_ENV) $(PNR_CMD) $(SCRIPT)

