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

# Release 1.0.1 is rebuilt and signed off, then the ECO is made on its routed
# top and signed off with the release bars. The own scripts run on the ECO's
# layout, which is the shipped design from release 1.1 on.
#
# flow/run_steps.sh runs the steps in this order. A step marked + goes to the
# background, with its log in build/signoff/STEP.log; a step written
# STEP@A starts only once step A has ended, and only if A passed. A level's
# sign-off reads the sign-off runs of the levels that it instantiates (its
# levels check, and the power of each tile), so each top's sign-off waits for
# the tile's. Builds still overlap the sign-offs, and the released top's
# sign-off and the ECO's, which depend only on the tile's, run side by side.
# If the tile's sign-off fails, the tops' are not started, and make signoff
# names all three and fails.
SIGNOFF_STEPS = lane-views +signoff-lane valu-final valu-image-route \
  +signoff-valu@signoff-lane eco1 signoff-eco1@signoff-lane \
  eco1-handoff eco1-handoff-check eco1-targets eco1-flat-timing \
  scan-sim eco1-scan-sim-valu eco1-xprop-sim eco1-bench-four-state

.PHONY: signoff signoff-lane signoff-valu signoff-eco1

signoff:
	@MAKE="$(MAKE)" flow/run_steps.sh build/signoff $(SIGNOFF_STEPS); rc=$$?; \
	echo "signoff:$(if $(SIGNOFF_FLAGS), with $(SIGNOFF_FLAGS),) exit $$rc"; exit $$rc

signoff-lane:
	signoff run signoff/valu_lane.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/valu_lane

signoff-valu:
	signoff run signoff/valu.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/valu

signoff-eco1:
	signoff run signoff/valu_eco1.toml -j $(SIGNOFF_JOBS) --release --out build/signoff/valu_eco1
