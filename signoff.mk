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

# Release 1.0.1 is rebuilt and signed off, then ECO 1 is made on its routed
# top and signed off with the release bars, as release 1.1 shipped it, and
# ECO 2 on ECO 1's routed top. The own scripts run on ECO 2's layout, which
# is the shipped design of the base grade from release 1.4 on. The 1,200 MHz
# grade then builds its tile and its top, whose pins come from ECO 1's routed
# top, signs off that top as release 1.3 shipped it, makes ECO 2 on it in
# metal alone, and runs its own scripts on the ECO's layout.
#
# flow/run_steps.sh runs the steps in this order. A step marked + goes to the
# background, with its log in build/signoff/STEP.log; a step written
# STEP@A starts only once step A has ended, and only if A passed. A level's
# sign-off reads the sign-off runs of the levels that it instantiates (its
# levels check, and the power of each tile), so each top's sign-off waits for
# its grade's tile sign-off. Builds still overlap the sign-offs, and the tops'
# sign-offs run side by side, three of them at most: the start tops of the
# base grade run one after the other. If a tile's sign-off fails, its grade's
# tops are not started, and make signoff names them and fails. The grade's
# flat timing reads the sign-off runs' extraction, so it waits for the
# sign-offs of its tile and its ECO.
SIGNOFF_STEPS = lane-views +signoff-lane valu-final valu-image-route \
  +signoff-valu@signoff-lane eco1 +signoff-eco1@signoff-valu eco1-handoff \
  eco2 +signoff-eco2@signoff-lane \
  eco2-handoff eco2-handoff-check eco2-targets eco2-flat-timing \
  scan-sim eco2-scan-sim-valu eco2-xprop-sim eco2-bench-four-state \
  $(SIGNOFF_GRADE_STEPS)
SIGNOFF_GRADE_STEPS = g1200-lane-views +g1200-signoff-lane g1200-valu-final g1200-valu-image-route \
  +g1200-signoff-valu@g1200-signoff-lane g1200-eco2 +g1200-signoff-eco2@g1200-signoff-lane \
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
