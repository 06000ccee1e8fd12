# Continuous integration

CI_JOBS ?= 8

.PHONY: ci ci-model ci-bench ci-eco1 ci-valu ci-checks ci-g1200

# Run every part, stop at the first failure
ci:
	@start=$$(date +%s); \
	for part in ci-model ci-bench ci-eco1 ci-lane lane-views ci-valu ci-checks ci-g1200; do \
	  echo "ci: $$part"; \
	  if ! $(MAKE) --no-print-directory $$part; then \
	    echo "ci: FAILED in $$part after $$(( $$(date +%s) - start )) s"; exit 1; \
	  fi; \
	done; \
	echo "ci: passed in $$(( $$(date +%s) - start )) s"

# Model against exact arithmetic, and the lane vectors against the model
ci-model:
	tests/model/run_model_checks.sh

# Benches of both levels on the RTL, with their mutants and coverage
ci-bench:
	signoff run signoff/valu_lane.toml -j $(CI_JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/ci_bench_valu_lane
	signoff run signoff/valu.toml -j $(CI_JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/ci_bench_valu

# Both ECOs' patches on copies of the RTL and bench, and the bench of ECO 2,
# whose patched bench holds ECO 1's tests too
ci-eco1:
	$(MAKE) --no-print-directory eco1-sources
	$(MAKE) --no-print-directory eco2-sources
	signoff run signoff/valu_eco2.toml -j $(CI_JOBS) --only lock,design,bench --out build/signoff/ci_bench_valu_eco2

# Top synthesis, early sign-off of its netlist, and its placement
ci-valu:
	$(MAKE) --no-print-directory valu-clean
	$(MAKE) --no-print-directory valu-synth
	signoff run signoff/valu.toml -j $(CI_JOBS) --early build/valu/1_synth.v --out build/signoff/early_valu
	$(MAKE) --no-print-directory valu-place

# Scan shift through the routed tile, reset from unknown values on the
# routed tile and the synthesized top, the top bench in four states, and the
# own target scripts, each against a broken copy as well, and the ECO's cone
# comparison on the real netlists and on broken copies
ci-checks:
	$(MAKE) --no-print-directory scan-sim
	$(MAKE) --no-print-directory xprop-sim
	$(MAKE) --no-print-directory bench-four-state-check
	$(MAKE) --no-print-directory targets-check
	$(MAKE) --no-print-directory eco1-cones-check

# The 1,200 MHz grade: both configurations through lock and design, and the
# grade's tile through placement with its spare cells, its floorplan check,
# equivalence, early sign-off and the spare check on the placed tile. The
# grade's ECO reads the same patched RTL and bench as the base grade's ECO 2,
# whose bench ci-eco1 runs, so it is not run twice.
ci-g1200:
	signoff run signoff/valu_lane_1200.toml -j $(CI_JOBS) --only lock,design --out build/signoff/ci_design_valu_lane_1200
	signoff run signoff/valu_1200.toml -j $(CI_JOBS) --only lock,design --out build/signoff/ci_design_valu_1200
	signoff run signoff/valu_1200_eco2.toml -j $(CI_JOBS) --only lock,design --out build/signoff/ci_design_valu_1200_eco2
	$(MAKE) --no-print-directory g1200-ci-lane
	$(MAKE) --no-print-directory g1200-spares-lane SPARES_LANE_DEF=build/valu_lane_1200/4_place.def
