# Four-state runs of the top bench

# Every run takes one thread, and FOURSTATE_JOBS runs go side by side. The
# kit's clock-gate model runs without its timing block, as in the netlist runs.
FOURSTATE_JOBS         ?= 4
FOURSTATE_WORK         ?= build/fourstate
FOURSTATE_SIM_CMD       = $(SIM_CMD) --timescale 1ns/1ps -nospecify --threads 1 --build-threads 1 --top valu_tb

# A random start of the block's own state; the run appends the seed
FOURSTATE_RANDOM_START  = --two-state-module valu --two-state=random:

export FOURSTATE_WORK FOURSTATE_SIM_CMD FOURSTATE_RANDOM_START

.PHONY: bench-four-state bench-four-state-check

# Every bench run from an unknown and from a random start
bench-four-state:
	tests/fourstate/run_bench.sh --work $(FOURSTATE_WORK)/bench --jobs $(FOURSTATE_JOBS)

# The same, then broken RTL copies that must fail
bench-four-state-check:
	tests/fourstate/run_checks.sh --work $(FOURSTATE_WORK) --jobs $(FOURSTATE_JOBS)
