# 1,200 MHz grade

# The grade builds release 1.1's function for a core_clk of 833 ps, from its
# own constraints and into folders of its own, so the base grade's stamps,
# databases and views stay as they are. make GRADE=1200 TARGET, or make
# g1200-TARGET, runs any tile or top target for the grade.

# Tile
RESULTS_DIR   = build/valu_lane_1200
REPORTS_DIR   = $(RESULTS_DIR)/reports
LOG_DIR       = $(RESULTS_DIR)/logs
SDC_FILE      = constraints/grade_1200/valu_lane_func.sdc
FLOW_SDC_FILE = constraints/grade_1200/valu_lane_flow.sdc
SDC_FILES     = $(wildcard constraints/grade_1200/valu_lane_*.sdc)
LANE_SIGNOFF_CONFIG = signoff/valu_lane_1200.toml
VALU_SIGNOFF_CONFIG = signoff/valu_1200.toml

# Tile placement and global routing
# At 833 ps, repair adds about 100 um2 of larger and LVT cells and more hold
# buffers, most of them in the multipliers' reduction and at the operand
# registers behind the register read pins. With the base grade's settings,
# global routing left one to three gcells of M4 overflow there. The placer
# takes no density below about 0.62 for this outline, and at 0.62 with an
# adjustment of 0.2 overflow still stood at 8 threads. An adjustment of 0.15
# gives global routing the tracks that detailed routing then fills with no
# violation.
PLACE_DENSITY      = 0.62
ROUTING_ADJUSTMENT = 0.15

# Tile spare cells
# The specification's section Spare cells derives the mix, the grid and the reach.
SPARE_GATES = $(addsuffix _ASAP7_75t_R,INVx2 INVx2 BUFx2 NAND2x1 NOR2x1 AND2x2 OR2x2 AOI21x1 OAI21x1 AO22x1 XOR2x1 XNOR2x1)
SPARE_FLOP  = SDFHx1_ASAP7_75t_R
SPARE_FLOPS = 1
SPARE_TIE   = TIELOx1_ASAP7_75t_R
SPARE_GRID_REACH = 12
SPARE_REACH      = 18
SPARE_CLUSTER_WIDTH = 4
SPARE_PLACE_MARGIN  = 2
SPARE_PIN_EDGE_KEEP_OUT = 5
SPARE_CHANNEL_KEEP_OUT  = 10
SPARE_RECORD   = $(REPORTS_DIR)/4_place_spares.rpt
SPARE_FILES    = flow/spares.tcl
SPARE_SETTINGS = $(SPARE_GATES) $(SPARE_FLOP) $(SPARE_FLOPS) $(SPARE_TIE) $(SPARE_GRID_REACH) $(SPARE_REACH) $(SPARE_CLUSTER_WIDTH) $(SPARE_PLACE_MARGIN) $(SPARE_PIN_EDGE_KEEP_OUT) $(SPARE_CHANNEL_KEEP_OUT)
export SPARE_GATES SPARE_FLOP SPARE_FLOPS SPARE_TIE SPARE_GRID_REACH SPARE_REACH SPARE_CLUSTER_WIDTH SPARE_PLACE_MARGIN SPARE_PIN_EDGE_KEEP_OUT SPARE_CHANNEL_KEEP_OUT SPARE_RECORD

# Top
# The top reads the RTL with the ECO's patch, as make eco1-sources writes it,
# and the grade's tile views. Its pins stand where release 1.1's routed top
# has them, so the parent swaps the grades without moving a wire.
VALU_RESULTS   = build/valu_1200
VALU_REPORTS   = $(VALU_RESULTS)/reports
VALU_LOGS      = $(VALU_RESULTS)/logs
VALU_VIEWS     = build/valu_lane_1200/views
VALU_VERILOG   = $(patsubst rtl/%,build/eco1/rtl/%,$(filter-out rtl/valu_lane%,$(sort $(wildcard rtl/*.sv))))
VALU_SDC       = constraints/grade_1200/valu_func.sdc
VALU_FLOW_SDC  = constraints/grade_1200/valu_flow.sdc
VALU_SDC_FILES = constraints/grade_1200/valu_func.sdc constraints/grade_1200/valu_shift.sdc constraints/grade_1200/valu_flow.sdc
VALU_PIN_DEF   = build/eco1/8_final.def
VALU_ENV      += VALU_PIN_DEF=$(VALU_PIN_DEF)
VALU_LAYOUT_FILES += flow/valu/pins_from_def.tcl $(VALU_PIN_DEF)

valu-synth: eco1-sources
valu-floorplan: valu-pin-def

.PHONY: valu-pin-def
valu-pin-def:
	@test -s $(VALU_PIN_DEF) || { echo "valu pins: no $(VALU_PIN_DEF), run make eco1 first"; exit 1; }

# Placement steps of the grade's own
VALU_PLACE_STEPS = flow/valu/place_1200.tcl
VALU_ENV += VALU_PLACE_STEPS=$(VALU_PLACE_STEPS)
VALU_LAYOUT_FILES += $(VALU_PLACE_STEPS)

# Top spare cells
VALU_SPARE_GATES = $(addsuffix _ASAP7_75t_R,INVx2 INVx2 NAND2x1 NOR2x1 OAI22x1 AO22x1)
VALU_SPARE_GRID_REACH = 16
VALU_SPARE_REACH      = 20
VALU_SPARE_CLUSTER_WIDTH = 3
VALU_ENV += SPARE_GATES='$(VALU_SPARE_GATES)' SPARE_FLOP=$(SPARE_FLOP) SPARE_FLOPS=$(SPARE_FLOPS) SPARE_TIE=$(SPARE_TIE) \
  SPARE_GRID_REACH=$(VALU_SPARE_GRID_REACH) SPARE_REACH=$(VALU_SPARE_REACH) SPARE_CLUSTER_WIDTH=$(VALU_SPARE_CLUSTER_WIDTH) SPARE_PLACE_MARGIN=$(SPARE_PLACE_MARGIN) \
  SPARE_PIN_EDGE_KEEP_OUT=$(SPARE_PIN_EDGE_KEEP_OUT) SPARE_CHANNEL_KEEP_OUT=$(SPARE_CHANNEL_KEEP_OUT) SPARE_RECORD=$(VALU_REPORTS)/4_place_spares.rpt
VALU_LAYOUT_FILES += flow/spares.tcl
VALU_SPARE_SETTINGS = $(VALU_SPARE_GATES) $(SPARE_FLOP) $(SPARE_FLOPS) $(SPARE_TIE) $(VALU_SPARE_GRID_REACH) $(VALU_SPARE_REACH) $(VALU_SPARE_CLUSTER_WIDTH) $(SPARE_PLACE_MARGIN) $(SPARE_PIN_EDGE_KEEP_OUT) $(SPARE_CHANNEL_KEEP_OUT)

# Picture of the top's spare cells
.PHONY: valu-image-spares
valu-image-spares: valu-final
	$(call valu_stage,8_images_spares,$(VALU_RESULTS)/8_final.def flow/valu/spares_image.tcl,,$(VALU_REPORTS)/8_final_spares.png,$(VALU_ENV) TECH_LEF=$(TECH_LEF) SC_LEF='$(SC_LEF)' QT_QPA_PLATFORM=offscreen timeout 600 openroad -threads $(VALU_THREADS) -no_splash -gui flow/valu/spares_image.tcl)

# Spare checks
SPARE_REACH_LANE    = $(SPARE_REACH)
SPARE_REACH_VALU    = $(VALU_SPARE_REACH)
SPARE_CHANNEL_REACH = 40

# Routing margins over the SRAMs
VALU_ROUTING_STEPS = flow/valu/routing_layers_1200.tcl
VALU_ENV += VALU_ROUTING_STEPS=$(VALU_ROUTING_STEPS)
VALU_LAYOUT_FILES += $(VALU_ROUTING_STEPS)

# Overflow left to detailed routing
# With M6 free of its margin over the SRAMs and 10% on M5 and M7, one track
# stays over after repair, on a horizontal gcell edge just south of the east
# pair's west SRAM at the mouth of its channel. Which edges overflow changes
# with any change upstream, from 1 to 75 tracks in the trials. The
# detailed route stage fails on any violation, so it decides whether that
# track was there.
VALU_OVERFLOW_TRACKS = 8

# Setup repair on the extracted wires
# Sign-off read ld_valid into u_intake.ops_before_load[0] at -1.1 ps where the
# flow's final stage read more than +3.8 ps, because each picks the budgets'
# reference register from its own extraction.
VALU_ECO_SETUP_MARGIN = 10

# Top layout settings
# At 833 ps the first repair left the counters' carry chains 55 ps short after
# global routing. The grade's settings let repair run more rounds and pay more
# area for slack, of which the spine has plenty.
VALU_LAYOUT_SETTINGS = $(VALU_LAYOUT_SETTINGS_1200)

# Own checks
# They read the grade's layouts and constraints. Flat timing reads the
# sign-off runs' extraction of each level: the router's own extraction gives
# the same layouts 7 to 11% more wire capacitance, which left flat timing of
# release 1.1 16 ps below sign-off on the same path.
TARGETS_LANE        = build/valu_lane_1200
TARGETS_WORK        = $(VALU_RESULTS)/targets
FLAT_VALU_SHIFT_SDC = constraints/grade_1200/valu_shift.sdc
FLAT_LANE_SHIFT_SDC = constraints/grade_1200/valu_lane_shift.sdc
FLAT_VALU_SPEF      = build/signoff/valu_1200/parasitics/SS.spef
FLAT_LANE_SPEF      = build/signoff/valu_lane_1200/parasitics/SS.spef

# Netlist simulations
# The routed top is named here too, because the make that runs g1200-TARGET
# exports the base grade's VALU_NETLIST, which its conditional assignment
# would then keep.
LANE_NETLIST     = $(RESULTS_DIR)/8_final.v
VALU_NETLIST     = $(VALU_RESULTS)/8_final.v
NETLIST_SIM_WORK = $(VALU_RESULTS)/netlist_sim

# Four-state runs of the bench
# Rerun for the grade, because the runs give the bench the design file's core_clk period (0.833 ns here, 0.9375 ns for the ECO), which moves every crossing and reset against fab_clk.
FOURSTATE_DESIGN = designs/valu_1200.json
FOURSTATE_WORK   = $(VALU_RESULTS)/fourstate
export FOURSTATE_DESIGN

bench-four-state bench-four-state-check: eco1-sources

# Hand-off set
HANDOFF_DIR        = $(VALU_RESULTS)/handoff
HANDOFF_WORK       = $(VALU_RESULTS)/handoff_work
HANDOFF_RELEASE    = 1.3, 1,200 MHz grade with spare cells
HANDOFF_SDC_FOLDER = constraints/grade_1200

# The list of the spares of each level, as the spare checks write it
# A metal-only fix is made on the block's own layout, so the list stays with the block.
HANDOFF_EXTRA = $(SPARES_LANE_LIST)=valu_lane_spares.lst $(SPARES_VALU_LIST)=valu_spares.lst
HANDOFF_SET  += valu_lane_spares.lst valu_spares.lst
handoff: spares-lane spares-valu

# The grade's abstract must be a drop-in for release 1.1's
HANDOFF_DROPIN_LEF = $(ECO1_RESULTS)/handoff/valu.lef
HANDOFF_CHECKS    += dropin
HANDOFF_CHECK_ENV += DROPIN_REFERENCE=$(HANDOFF_DROPIN_LEF)
