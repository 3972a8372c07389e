# Jargeau-FTK build and checks. Results go to build/, which may be a link.
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
LEVELS := ftk_tile ftk_top

.PHONY: all cases bench sign-function early ci signoff clean

all: cases

# TEST CASES
cases:
	$(PYTHON) model/make_cases.py

# FUNCTION
bench:
	$(SIGNOFF) run signoff/ftk_top.toml --only bench --out build/signoff/bench

sign-function:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench,mutants --out build/signoff/$$level.function || exit 1; \
	done

-include flow/flow.mk
-include tb/bench.mk
-include scripts/checks.mk
-include flow/handoff.mk

# CONTINUOUS INTEGRATION
# Four chains that share no files run side by side: the function checks of each level
# (coverage at the top only), the tile through global placement with its own checks and
# the floorplan check, and the top's synthesis. Each placement or netlist then gets its
# early constraint check. The sub-make runs with -k, so every chain finishes and the
# target fails if any of them failed.
# The top's mutant check is the longest chain, so it takes most of the cores. Both
# function runs and the flows together stay near the machine's 15 cores, because a
# bench run slowed by a crowded machine can be judged hung.
CI_JOBS_TOP ?= 10
CI_JOBS_TILE ?= 4
CI_CHAINS = ci-function-top ci-function-tile ci-flow-tile ci-flow-top
CI_START := $(shell date +%s)

.PHONY: $(CI_CHAINS)

ci:
	$(MAKE) -k -j $(words $(CI_CHAINS)) --output-sync=target $(CI_CHAINS)

ci-function-top:
	$(SIGNOFF) run signoff/ftk_top.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS_TOP) --out build/signoff/ci_ftk_top
	@echo "$@ done after $$(( $$(date +%s) - $(CI_START) )) s"

ci-function-tile:
	$(SIGNOFF) run signoff/ftk_tile.toml --only lock,design,bench,mutants -j $(CI_JOBS_TILE) --out build/signoff/ci_ftk_tile
	@echo "$@ done after $$(( $$(date +%s) - $(CI_START) )) s"

ci-flow-tile: ci-tile-gpl
	$(SIGNOFF) run signoff/ftk_tile.toml --early build/ftk_tile/3_3_gpl.odb --out build/signoff/ci_ftk_tile_early
	@echo "$@ done after $$(( $$(date +%s) - $(CI_START) )) s"

ci-flow-top: synth-top
	$(SIGNOFF) run signoff/ftk_top.toml --early build/ftk_top/1_synth.v --out build/signoff/ci_ftk_top_early
	@echo "$@ done after $$(( $$(date +%s) - $(CI_START) )) s"

# SIGN-OFF
# Every level from a clean checkout to GDS, the sign-off command on each, the
# project's own checks, then the hand-off views. A failing step does not stop the
# later ones, nor a failing check the other checks (-k), and the target fails at
# the end if any step failed. The top's synthesis runs beside the tile's flow, and
# the top's flow beside the tile's sign-off run, since neither reads the other's
# results. The top's boundary clock ECO reads sign-off's SS parasitics of the routed
# top, from a run of the parasitics check alone, and the tile's clock figures
# (flow/top.mk, BOUNDARY CLOCK ECO). The ECO swaps cells of the same footprint and
# moves no wire, so the project's checks read those parasitics too and run beside
# the top's sign-off run on the patched database. The bump file is written before
# that step, since make -j starts the checks ahead of a goal whose prerequisite is
# still being made.
signoff:
	status=0; \
	$(MAKE) -j 2 gds-tile synth-top || status=1; \
	$(MAKE) -j 2 signoff-tile parasitics-top || status=1; \
	{ $(MAKE) check-clocks-tile && $(MAKE) eco-clock-top && $(MAKE) gds-top bumps-top; } || status=1; \
	$(MAKE) -k -j 2 signoff-top checks CHECK_TOP_SPEF_DIR=$(TOP_PARASITICS) || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status

clean:
	rm -rf build/*
