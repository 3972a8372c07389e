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

# CONTINUOUS INTEGRATION
ci:
	bash .ci/checks.sh

clean:
	rm -rf build/*
