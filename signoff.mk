# Whole sign-off of both levels
# Builds the tile and the top from the checkout to GDS, runs the sign-off of
# each level and the own scripts, and fails at the end if any step failed.
# It runs outside CI, one whole sign-off at a time.

SIGNOFF_JOBS ?= 4

# Release bars
# make signoff RELEASE=1 signs off both levels with --release, where extra
# benches do not count and no item may stand open.
RELEASE ?= 0
SIGNOFF_FLAGS = $(if $(filter 1,$(RELEASE)),--release)

# Release 1.0.1's top, ECO 1 on it and the 1,200 MHz grade's top of
# release 1.3 are rebuilt as the starts of ECO 2, which is made on ECO 1's
# routed top and, in metal alone, on the grade's. ECO 2's layouts are the
# shipped designs of both grades from release 1.4 on: they and both tiles
# are signed off, with the release bars where RELEASE=1, and every own
# script runs on the ECOs' layouts. The starts were signed off by the
# release runs that shipped them, and their databases rebuild byte for byte
# (the release record gives the checksums); make signoff-valu, signoff-eco1
# and g1200-signoff-valu sign them off again on their own.
#
# flow/run_steps.sh runs the steps in this order. A step marked + goes to the
# background, with its log in build/signoff/STEP.log; a step written
# STEP@A starts only once step A has ended, and only if A passed. A level's
# sign-off reads the sign-off runs of the levels that it instantiates (its
# levels check, and the power of each tile), so each top's sign-off waits for
# its grade's tile sign-off. Builds still overlap the sign-offs, and the two
# tops' sign-offs run side by side. If a tile's sign-off fails, its grade's
# top is not started, and make signoff names it and fails. The grade's flat
# timing reads the sign-off runs' extraction, so it waits for the sign-offs
# of its tile and its ECO.
SIGNOFF_STEPS = lane-views +signoff-lane valu-final valu-image-route eco1 eco1-handoff \
  eco2 +signoff-eco2@signoff-lane \
  eco2-handoff eco2-handoff-check eco2-targets eco2-flat-timing \
  scan-sim eco2-scan-sim-valu eco2-xprop-sim eco2-bench-four-state \
  $(SIGNOFF_GRADE_STEPS)
SIGNOFF_GRADE_STEPS = g1200-lane-views +g1200-signoff-lane g1200-valu-final g1200-valu-image-route \
  g1200-eco2 +g1200-signoff-eco2@g1200-signoff-lane \
  g1200-eco2-handoff g1200-eco2-handoff-check g1200-eco2-targets g1200-eco2-spares-check \
  g1200-scan-sim g1200-eco2-scan-sim-valu g1200-eco2-xprop-sim g1200-eco2-bench-four-state \
  g1200-eco2-flat-timing@g1200-signoff-lane,g1200-signoff-eco2

# The 1,200 MHz grade alone
# make signoff-g1200 builds only what the grade reads from the base (the
# tile's views, release 1.0.1's top and ECO 1, whose routed top gives the
# pins, and ECO 1's abstract, which the drop-in check compares with), then
# runs the grade's steps as make signoff does.
SIGNOFF_GRADE_BASE = lane-views valu-final eco1 eco1-handoff

.PHONY: signoff signoff-g1200 signoff-lane signoff-valu signoff-eco1 signoff-eco2

signoff:
	@MAKE="$(MAKE)" flow/run_steps.sh build/signoff $(SIGNOFF_STEPS); rc=$$?; \
	echo "signoff:$(if $(SIGNOFF_FLAGS), with $(SIGNOFF_FLAGS),) exit $$rc"; exit $$rc

signoff-g1200:
	@MAKE="$(MAKE)" flow/run_steps.sh build/signoff $(SIGNOFF_GRADE_BASE) $(SIGNOFF_GRADE_STEPS); rc=$$?; \
	echo "signoff-g1200:$(if $(SIGNOFF_FLAGS), with $(SIGNOFF_FLAGS),) exit $$rc"; exit $$rc

# Each level's configuration follows the grade, and so does its run folder
signoff-lane:
	signoff run $(LANE_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$(basename $(notdir $(LANE_SIGNOFF_CONFIG)))

signoff-valu:
	signoff run $(VALU_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$(basename $(notdir $(VALU_SIGNOFF_CONFIG)))

signoff-eco1:
	signoff run signoff/valu_eco1.toml -j $(SIGNOFF_JOBS) --release --out build/signoff/valu_eco1

# ECO 2 of each grade, with the release bars, as ECO 1
signoff-eco2:
	signoff run $(ECO2_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --release --out build/signoff/$(basename $(notdir $(ECO2_SIGNOFF_CONFIG)))
