# Stand-in steps for the step runner's checks: a build, a tile sign-off that
# takes a few seconds (and fails where TILE_RC is not 0), two dependants of
# the tile and a last step. Each step leaves a marker file in STEP_DIR.
STEP_DIR ?= /tmp/run_steps_check
TILE_RC ?= 0

build top-build last:
	@touch $(STEP_DIR)/$@.ran

tile:
	@sleep 3; touch $(STEP_DIR)/$@.ran; exit $(TILE_RC)

top eco:
	@touch $(STEP_DIR)/$@.ran
