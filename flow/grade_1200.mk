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

# Overflow left to detailed routing
# After repair at global route, one or two tracks stay over in a few gcells
# that an SRAM partly covers, at the pin edges of the pair channels and of
# the east pair, and which gcells they are changes with any change upstream.
# Lower margins on M3 and M6 only moved them. The detailed route stage fails
# on any violation, so it decides whether those tracks were there.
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
HANDOFF_RELEASE    = 1.2, 1,200 MHz grade
HANDOFF_SDC_FOLDER = constraints/grade_1200

# The grade's abstract must be a drop-in for release 1.1's
HANDOFF_DROPIN_LEF = $(ECO1_RESULTS)/handoff/valu.lef
HANDOFF_CHECKS    += dropin
HANDOFF_CHECK_ENV += DROPIN_REFERENCE=$(HANDOFF_DROPIN_LEF)
