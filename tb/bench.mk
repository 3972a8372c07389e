# BENCH, COVERAGE AND MUTANTS
# Each target has its own sign-off folder, since a run empties the folder it writes.
BENCH_JOBS ?= 3

.PHONY: coverage mutants-top mutants-tile smoke-top

coverage:
	$(SIGNOFF) run signoff/ftk_top.toml --only coverage -j $(BENCH_JOBS) --out build/signoff/coverage_top

mutants-top:
	$(SIGNOFF) run signoff/ftk_top.toml --only bench,mutants -j $(BENCH_JOBS) --out build/signoff/mutants_top

mutants-tile:
	$(SIGNOFF) run signoff/ftk_tile.toml --only bench,mutants -j $(BENCH_JOBS) --out build/signoff/mutants_tile

# Developer smoke test of the whole top on one project case (outside CI)
smoke-top:
	CASE=edges tests/unit/top/run.sh
