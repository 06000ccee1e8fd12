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
# layout, which is the shipped design from release 1.1 on. The sign-off of the
# tile and that of the released top each start in the background as soon as
# their layout is built, with SIGNOFF_JOBS threads, and their logs go to
# build/signoff/STEP.log.
SIGNOFF_STEPS = lane-views +signoff-lane valu-final valu-image-route +signoff-valu \
  eco1 signoff-eco1 eco1-handoff eco1-handoff-check eco1-targets eco1-flat-timing \
  scan-sim eco1-scan-sim-valu eco1-xprop-sim eco1-bench-four-state

.PHONY: signoff signoff-lane signoff-valu signoff-eco1

signoff:
	@mkdir -p build/signoff
	@start=$$(date +%s); failed=""; background=""; \
	for step in $(SIGNOFF_STEPS); do \
	  case $$step in \
	    +*) step=$${step#+}; echo "signoff: $$step in the background, log in build/signoff/$$step.log"; \
	      $(MAKE) --no-print-directory $$step > build/signoff/$$step.log 2>&1 & \
	      background="$$background $$step:$$!";; \
	    *) echo "signoff: $$step"; \
	      if ! $(MAKE) --no-print-directory $$step; then failed="$$failed $$step"; echo "signoff: $$step FAILED"; fi;; \
	  esac; \
	done; \
	for entry in $$background; do \
	  step=$${entry%%:*}; \
	  if wait $${entry##*:}; then echo "signoff: $$step passed"; else failed="$$failed $$step"; echo "signoff: $$step FAILED"; fi; \
	  tail -n 3 build/signoff/$$step.log; \
	done; \
	echo "signoff: $$(( $$(date +%s) - start )) s$(if $(SIGNOFF_FLAGS), with $(SIGNOFF_FLAGS))"; \
	if [ -n "$$failed" ]; then echo "signoff: failed steps:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

signoff-lane:
	signoff run signoff/valu_lane.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/valu_lane

signoff-valu:
	signoff run signoff/valu.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/valu

signoff-eco1:
	signoff run signoff/valu_eco1.toml -j $(SIGNOFF_JOBS) --release --out build/signoff/valu_eco1
