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
# Function, coverage and mutants at both levels, the tile through global placement with
# its own checks, the early constraint checks of both levels, and the floorplan check.
CI_JOBS ?= 8

ci:
	$(SIGNOFF) run signoff/ftk_top.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out build/signoff/ci_ftk_top
	$(SIGNOFF) run signoff/ftk_tile.toml --only lock,design,bench,mutants -j $(CI_JOBS) --out build/signoff/ci_ftk_tile
	$(MAKE) ci-tile-gpl
	$(SIGNOFF) run signoff/ftk_tile.toml --early build/ftk_tile/3_3_gpl.odb --out build/signoff/ci_ftk_tile_early
	$(MAKE) synth-top
	$(SIGNOFF) run signoff/ftk_top.toml --early build/ftk_top/1_synth.v --out build/signoff/ci_ftk_top_early

# SIGN-OFF
# Every level from a clean checkout to GDS, the sign-off command on each, the
# project's own checks, then the hand-off views. A failing step does not stop the
# later ones, and the target fails at the end if any step failed.
signoff:
	status=0; \
	$(MAKE) signoff-tile || status=1; \
	$(MAKE) views-tile || status=1; \
	$(MAKE) signoff-top || status=1; \
	$(MAKE) checks || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status

clean:
	rm -rf build/*
