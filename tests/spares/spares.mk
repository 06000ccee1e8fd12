# Spare cell checks

SPARES_THREADS ?= 4

# Layouts, records and lists of both levels
SPARES_LANE_DEF    = $(RESULTS_DIR)/8_final.def
SPARES_LANE_RECORD = $(REPORTS_DIR)/4_place_spares.rpt
SPARES_LANE_LIST   = $(REPORTS_DIR)/spares.lst
SPARES_VALU_DEF    = $(VALU_RESULTS)/8_final.def
SPARES_VALU_RECORD = $(VALU_REPORTS)/4_place_spares.rpt
SPARES_VALU_LIST   = $(VALU_REPORTS)/spares.lst
# Spares that a metal-only ECO used, as its stage lists them; none where empty
SPARES_VALU_USED   =
SPARES_WORK        = $(VALU_RESULTS)/spares_check

# The tile has no pair channel, so its channel reach stays empty.
SPARES_LANE_ENV = env PNR_CMD='$(PNR_CMD)' CHECK_LEFS='$(TECH_LEF) $(SC_LEF)' CHECK_LIBS='$(LIB_FILES)' \
  CHECK_DEF=$(SPARES_LANE_DEF) SPARE_RECORD=$(SPARES_LANE_RECORD) \
  SPARE_REACH='$(SPARE_REACH_LANE)' SPARE_CHANNEL_REACH= SPARE_CHANNEL_MOUTH=
SPARES_VALU_ENV = env PNR_CMD='$(PNR_CMD)' CHECK_LEFS='$(TECH_LEF) $(SC_LEF) $(SRAM_LEF) $(LANE_LEF)' CHECK_LIBS='$(LIB_FILES)' \
  CHECK_DEF=$(SPARES_VALU_DEF) SPARE_RECORD=$(SPARES_VALU_RECORD) SPARE_USED=$(SPARES_VALU_USED) \
  SPARE_REACH='$(SPARE_REACH_VALU)' SPARE_CHANNEL_REACH='$(SPARE_CHANNEL_REACH)' SPARE_CHANNEL_MOUTH='$(SPARE_CHANNEL_KEEP_OUT)'

# Stop where a reach limit is not set, as in the base grade, which has no spares
define spares_limit
	@test -n '$($(1))' || { echo "spares: no $(1), which the 1,200 MHz grade sets (make g1200-$@)"; exit 1; }
endef

.PHONY: spares-lane spares-valu spares-check
spares-lane spares-valu spares-check: NUM_CORES = $(SPARES_THREADS)

# Spares of the routed tile
spares-lane:
	$(call spares_limit,SPARE_REACH_LANE)
	@$(SPARES_LANE_ENV) SPARE_LIST=$(SPARES_LANE_LIST) $(PNR_CMD) tests/spares/check_spares.tcl

# Spares of the routed top
spares-valu:
	$(call spares_limit,SPARE_REACH_VALU)
	@$(SPARES_VALU_ENV) SPARE_LIST=$(SPARES_VALU_LIST) $(PNR_CMD) tests/spares/check_spares.tcl

# Both levels as built and on broken copies
spares-check:
	$(call spares_limit,SPARE_REACH_LANE)
	$(call spares_limit,SPARE_REACH_VALU)
	@status=0; \
	$(SPARES_LANE_ENV) SPARE_WORK=$(SPARES_WORK)/valu_lane tests/spares/run_checks.sh valu_lane || status=1; \
	$(SPARES_VALU_ENV) SPARE_WORK=$(SPARES_WORK)/valu tests/spares/run_checks.sh valu || status=1; \
	if [ $$status -eq 0 ]; then echo "spares check: both levels as expected"; else echo "spares check: FAILED"; fi; \
	exit $$status
