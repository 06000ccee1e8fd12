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

SIGNOFF_STEPS = lane-views signoff-lane valu-final valu-image-route signoff-valu handoff handoff-check \
  targets flat-timing scan-sim scan-sim-valu xprop-sim bench-four-state

.PHONY: signoff signoff-lane signoff-valu

signoff:
	@start=$$(date +%s); failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: $$step"; \
	  if ! $(MAKE) --no-print-directory $$step; then failed="$$failed $$step"; echo "signoff: $$step FAILED"; fi; \
	done; \
	echo "signoff: $$(( $$(date +%s) - start )) s$(if $(SIGNOFF_FLAGS), with $(SIGNOFF_FLAGS))"; \
	if [ -n "$$failed" ]; then echo "signoff: failed steps:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

signoff-lane:
	signoff run signoff/valu_lane.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/valu_lane

signoff-valu:
	signoff run signoff/valu.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/valu
