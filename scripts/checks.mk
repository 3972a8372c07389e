# SETTINGS
FTK_BUILD ?= build
CHECKS = $(FTK_BUILD)/checks
CHECK_TILE = $(FTK_BUILD)/ftk_tile
CHECK_TOP = $(FTK_BUILD)/ftk_top
check_openroad = openroad -no_splash -threads 2 -exit

# Routed databases by default; a stage's database may be named instead.
CHECK_TILE_DB ?= $(CHECK_TILE)/final.odb
CHECK_TOP_DB ?= $(CHECK_TOP)/final.odb
CHECK_TILE_STITCH ?= $(CHECK_TILE)/reports/3_1_stitch.txt
CHECK_TOP_STITCH ?= $(CHECK_TOP)/reports/3_1_stitch.txt

# Parasitics are sign-off's extraction, one file a corner (SS.spef, FF.spef). With an
# empty folder the clock check estimates them from placement instead.
CHECK_TILE_SPEF_DIR ?= $(FTK_BUILD)/signoff/ftk_tile/parasitics
CHECK_TOP_SPEF_DIR ?= $(FTK_BUILD)/signoff/ftk_top/parasitics
check_spef = $(if $(1),$(abspath $(1)/$(if $(filter slow,$(2)),SS,FF).spef))

# Limits from the specification, sections Threshold voltages, Floorplan and Clocks.
CHECK_SLVT_MAX = 28
CHECK_FENCE_MAX = 0.5
CHECK_SKEW_PS = 30
# Limit from the requirements' fetch latency, request to first descriptor.
CHECK_FETCH_MAX = 7
# Rate limit from the specification, section Rate, at the ends of the accepted range
# of contexts per tile.
CHECK_RATE_MAX = 32
CHECK_RATE_CONTEXTS = 4 8

# Outputs of the context file's three read ports: R1 to issue, R2 to correlation and
# R3 to soft-argmax.
CHECK_READ_PORTS = r1_* r2_* peak_reference* sum_w* sum_x* sum_y*
# Units that must abut the fence (requirements, context file), within the ring of
# placement blockage that legalization keeps round it (FTK_FENCE_RING).
CHECK_ABUT_UNITS = u_corr u_softargmax
CHECK_ABUT_BAND = 1.08

.PHONY: checks checks-bad check-scan-tile check-scan-top check-x-reset check-vt-tile check-vt-top check-fence \
  check-clocks-tile check-clocks-top check-fetch check-rate check-flat

checks: check-scan-tile check-scan-top check-x-reset check-vt-tile check-vt-top check-fence \
  check-clocks-tile check-clocks-top check-fetch check-rate check-flat

# SCAN SHIFT
check-scan-tile:
	BUILD_DIR=$(CURDIR)/$(CHECKS)/scan_ftk_tile scripts/scan_shift.sh ftk_tile $(CHECK_TILE_DB) $(CHECK_TILE_STITCH)

check-scan-top:
	BUILD_DIR=$(CURDIR)/$(CHECKS)/scan_ftk_top scripts/scan_shift.sh ftk_top $(CHECK_TOP_DB) $(CHECK_TOP_STITCH) \
	  $(CHECK_TILE_DB) $(CHECK_TILE_STITCH)

# FOUR-STATE SIMULATION AFTER RESET
check-x-reset:
	BUILD_DIR=$(CURDIR)/$(CHECKS)/x_after_reset scripts/sim_x_after_reset.sh

# VT MIX
check-vt-tile:
	FTK_CHECK_DB=$(CHECK_TILE_DB) FTK_SLVT_MAX=$(CHECK_SLVT_MAX) $(check_openroad) scripts/check_vt.tcl

check-vt-top:
	FTK_CHECK_DB=$(CHECK_TOP_DB) FTK_SLVT_MAX=$(CHECK_SLVT_MAX) $(check_openroad) scripts/check_vt.tcl

# FETCH LATENCY
# Measured in the bench's workload run on the RTL.
check-fetch:
	BUILD_DIR=$(CURDIR)/$(CHECKS)/fetch_latency FETCH_MAX=$(CHECK_FETCH_MAX) scripts/fetch_latency.sh

# RATE AT OTHER CONTEXT COUNTS
# The bench's workload run on copies of the RTL that differ only in the tile's default
# CONTEXTS, one build folder a count (rate_contexts_N).
check-rate:
	BUILD_DIR=$(CURDIR)/$(CHECKS) RATE_MAX=$(CHECK_RATE_MAX) RATE_CONTEXTS="$(CHECK_RATE_CONTEXTS)" \
	  scripts/rate_contexts.sh

# CONTEXT-FILE PLACEMENT REPORT
check_fence = FTK_FENCE_MAX=$(CHECK_FENCE_MAX) FTK_READ_PORTS="$(CHECK_READ_PORTS)" \
	FTK_ABUT_UNITS="$(CHECK_ABUT_UNITS)" FTK_ABUT_BAND=$(CHECK_ABUT_BAND) $(check_openroad) scripts/check_fence.tcl

check-fence:
	mkdir -p $(CHECKS)
	FTK_CHECK_DB=$(CHECK_TILE_DB) FTK_CHECK_REPORT=$(CHECKS)/fence.txt $(check_fence)

# UTILIZATION, INSERTION DELAY AND BOUNDARY SKEW
# These run through the level's ORFS configuration for its libraries and SDC, one
# session a corner. The top's check reads the tile's figures of the same corner.
# Every corner runs before the target fails, so that a miss shows at both.
CHECK_CORNERS = slow fast
check_clocks = $(call ftk_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/scripts/check_clocks.tcl \
	RUN_LOG_NAME_STEM=check_clocks_$(3) FTK_INPUT=$(abspath $(2)) FTK_CHECK_CORNER=$(3) \
	FTK_CHECK_OUT=$(CURDIR)/$(4)

check-clocks-tile:
	mkdir -p $(CHECKS)
	$(foreach corner,$(CHECK_CORNERS),$(call check_clocks,ftk_tile,$(CHECK_TILE_DB),$(corner),$(CHECKS)/clocks_ftk_tile_$(corner).txt) \
	  FTK_CHECK_SPEF=$(call check_spef,$(CHECK_TILE_SPEF_DIR),$(corner)) || failed=1;) [ -z "$$failed" ]

check-clocks-top: check-clocks-tile
	$(foreach corner,$(CHECK_CORNERS),$(call check_clocks,ftk_top,$(CHECK_TOP_DB),$(corner),$(CHECKS)/clocks_ftk_top_$(corner).txt) \
	  FTK_CHECK_SPEF=$(call check_spef,$(CHECK_TOP_SPEF_DIR),$(corner)) FTK_CHECK_SKEW=$(CHECK_SKEW_PS) \
	  FTK_CHECK_TILE_FIGURES=$(CURDIR)/$(CHECKS)/clocks_ftk_tile_$(corner).txt || failed=1;) [ -z "$$failed" ]

# FLAT TIMING
# Both levels' netlists linked in OpenSTA, each tile copy with the tile's own
# parasitics, one session a mode and corner. It runs through the top's ORFS
# configuration for its SDC and library lists, and also takes the tile's list, since
# only the tile uses SLVT cells. OpenSTA stands in for OpenROAD, so that the tiles
# stay hierarchical instances that each take the tile's SPEF under their path.
CHECK_MODES = func shift
FLAT = $(CHECKS)/flat

# The netlists are written afresh on every run, since the databases are named on
# the command line and may be older than a netlist left from another run.
flat_netlists = mkdir -p $(FLAT) && \
	FTK_CHECK_DB=$(CHECK_TILE_DB) FTK_CHECK_NETLIST=$(FLAT)/ftk_tile.v $(check_openroad) scripts/write_netlist.tcl && \
	FTK_CHECK_DB=$(CHECK_TOP_DB) FTK_CHECK_NETLIST=$(FLAT)/ftk_top.v $(check_openroad) scripts/write_netlist.tcl

flat_libs = $(if $(filter slow,$(1)),SLOW,FAST)_LIB_FILES
flat_tile_libs = $$($(call ftk_orfs,ftk_tile) print-$(call flat_libs,$(1)) | sed -n 's/^$(call flat_libs,$(1)): //p')
check_flat = $(call ftk_orfs,ftk_top) run RUN_SCRIPT=$(CURDIR)/scripts/check_flat_timing.tcl \
	RUN_LOG_NAME_STEM=check_flat_$(2)_$(1) OPENROAD_EXE='$$(OPENSTA_EXE)' NUM_CORES=2 \
	FTK_FLAT_CORNER=$(1) FTK_FLAT_MODE=$(2) FTK_FLAT_TILE_LIBS="$(call flat_tile_libs,$(1))" \
	FTK_FLAT_TOP_NETLIST=$(abspath $(FLAT)/ftk_top.v) FTK_FLAT_TILE_NETLIST=$(abspath $(FLAT)/ftk_tile.v) \
	FTK_FLAT_REPORT=$(abspath $(3))

check-flat:
	$(flat_netlists)
	$(foreach corner,$(CHECK_CORNERS),$(foreach mode,$(CHECK_MODES),$(call check_flat,$(corner),$(mode),$(FLAT)/$(mode)_$(corner).txt) \
	  FTK_FLAT_TOP_SPEF=$(call check_spef,$(CHECK_TOP_SPEF_DIR),$(corner)) \
	  FTK_FLAT_TILE_SPEF=$(call check_spef,$(CHECK_TILE_SPEF_DIR),$(corner)) || failed=1;)) [ -z "$$failed" ]

# BAD INPUTS
# Each check runs once on a faulty copy of its input, made by a case under
# tests/cases/checks, and the target fails unless the check fails with the verdict
# given last.
BAD = $(CHECKS)/bad
expect_fail = if $(1) > $(2) 2>&1; then cat $(2); echo "passed on a bad input"; exit 1; fi; cat $(2); grep -q '$(3)' $(2)
# A copy of the sources under $(BAD)/NAME with a case's patch applied: name, patch.
bad_copy = rm -rf $(BAD)/$(1) && mkdir -p $(BAD)/$(1) && cp -r rtl designs tb tests $(BAD)/$(1)/ && \
	patch -d $(BAD)/$(1) -p1 < tests/cases/checks/$(2)

checks-bad: check-bad-scan check-bad-x-reset check-bad-vt check-bad-fence check-bad-clocks \
  check-bad-clocks-top check-bad-fetch check-bad-rate check-bad-rate-period check-bad-flat check-bad-floorplan \
  check-bad-early-sof check-bad-handoff check-bad-tile-ready check-bad-dispatch-ready check-bad-writeback-ready

check-bad-scan:
	mkdir -p $(BAD)
	FTK_CHECK_DB=$(CHECK_TILE_DB) FTK_CHECK_OUTPUT=$(BAD)/scan_skip_flop.odb $(check_openroad) tests/cases/checks/scan_skip_flop.tcl
	$(call expect_fail,BUILD_DIR=$(CURDIR)/$(BAD)/scan scripts/scan_shift.sh ftk_tile $(BAD)/scan_skip_flop.odb $(CHECK_TILE_STITCH),\
	  $(BAD)/scan.log,^SCAN-SHIFT FAIL (1 of 2 chains))

check-bad-fetch:
	$(call bad_copy,fetch,fetch_three_repeaters.patch)
	$(call expect_fail,BUILD_DIR=$(CURDIR)/$(BAD)/fetch/build FETCH_MAX=$(CHECK_FETCH_MAX) scripts/fetch_latency.sh $(BAD)/fetch,\
	  $(BAD)/fetch.log,^FETCH-LATENCY FAIL: 8 cycles)

# The workload run at the default count with its figure line renamed, so the script
# finds no figure.
check-bad-rate:
	$(call bad_copy,rate,rate_figure_renamed.patch)
	$(call expect_fail,BUILD_DIR=$(CURDIR)/$(BAD)/rate/build RATE_MAX=$(CHECK_RATE_MAX) RATE_CONTEXTS=6 scripts/rate_contexts.sh $(BAD)/rate,\
	  $(BAD)/rate.log,^RATE-CONTEXTS FAIL: no figure in the workload run at CONTEXTS 6)

# The same with the steady frame period's line renamed, so the script finds no period.
check-bad-rate-period:
	$(call bad_copy,rate_period,rate_period_renamed.patch)
	$(call expect_fail,BUILD_DIR=$(CURDIR)/$(BAD)/rate_period/build RATE_MAX=$(CHECK_RATE_MAX) RATE_CONTEXTS=6 scripts/rate_contexts.sh $(BAD)/rate_period,\
	  $(BAD)/rate_period.log,^RATE-CONTEXTS FAIL: no steady frame period in the workload run at CONTEXTS 6)

# The bench's early_sof run with frame 5 held back until frame 4 has closed, so the case
# no longer has three frames open.
check-bad-early-sof:
	$(call bad_copy,early_sof,early_sof_late_frame.patch)
	$(call expect_fail,BUILD_DIR=$(CURDIR)/$(BAD)/early_sof/build tests/unit/top/trace.sh $(BAD)/early_sof,\
	  $(BAD)/early_sof.log,^ERROR: .*frame 4 had no tracks out when the desc_sof of frame 6 was taken)

# The dispatcher sends the beats of a load without looking at trk_in_ready. Its
# assertions must stop the bench with a tile that lowers ready for a cycle after the
# first beat (edges run), and with a walker that takes every tile as ready (workload
# run, which fills the tiles).
check-bad-tile-ready:
	$(call bad_copy,tile_ready,tile_ready_drop.patch)
	$(call expect_fail,BUILD_DIR=$(CURDIR)/$(BAD)/tile_ready/build TEST=edges tests/unit/top/trace.sh $(BAD)/tile_ready,\
	  $(BAD)/tile_ready.log,%Error: .*ftk_top_dispatch.sv:[0-9]*: Assertion failed in .*u_dispatch\.g_ready_falls_after_last_beat\[[0-7]\])

check-bad-dispatch-ready:
	$(call bad_copy,dispatch_ready,dispatch_ready_ignored.patch)
	$(call expect_fail,BUILD_DIR=$(CURDIR)/$(BAD)/dispatch_ready/build TEST=workload tests/unit/top/trace.sh $(BAD)/dispatch_ready,\
	  $(BAD)/dispatch_ready.log,%Error: .*ftk_top_dispatch.sv:[0-9]*: Assertion failed in .*u_dispatch\.g_every_beat_taken\[[0-7]\])

# The write-back takes the three beats of an unload without looking at trk_out_valid.
# Its assertion must stop the bench with a tile that lowers valid for a cycle after each
# beat taken (workload run, which unloads every tile).
check-bad-writeback-ready:
	$(call bad_copy,writeback_ready,tile_valid_gap.patch)
	$(call expect_fail,BUILD_DIR=$(CURDIR)/$(BAD)/writeback_ready/build TEST=workload tests/unit/top/trace.sh $(BAD)/writeback_ready,\
	  $(BAD)/writeback_ready.log,%Error: .*ftk_top_writeback.sv:[0-9]*: Assertion failed in .*u_writeback\.g_every_ready_offered\[[0-7]\])

check-bad-x-reset:
	rm -rf $(BAD)/x_reset && mkdir -p $(BAD)/x_reset
	cp -r rtl designs tb $(BAD)/x_reset/
	patch -d $(BAD)/x_reset -p1 < tests/cases/checks/x_sweep_count_no_reset.patch
	$(call expect_fail,BUILD_DIR=$(CURDIR)/$(BAD)/x_reset/build scripts/sim_x_after_reset.sh $(BAD)/x_reset,\
	  $(BAD)/x_reset.log,^X-AFTER-RESET FAIL)

check-bad-vt:
	mkdir -p $(BAD)
	FTK_CHECK_DB=$(CHECK_TILE_DB) FTK_CHECK_OUTPUT=$(BAD)/vt_to_slvt.odb $(check_openroad) tests/cases/checks/vt_to_slvt.tcl
	$(call expect_fail,FTK_CHECK_DB=$(BAD)/vt_to_slvt.odb FTK_SLVT_MAX=$(CHECK_SLVT_MAX) $(check_openroad) scripts/check_vt.tcl,\
	  $(BAD)/vt.log,^CHECK-VT FAIL: SLVT)

check-bad-fence:
	mkdir -p $(BAD)
	FTK_CHECK_DB=$(CHECK_TILE_DB) FTK_CHECK_OUTPUT=$(BAD)/fence_widen.odb $(check_openroad) tests/cases/checks/fence_widen.tcl
	$(call expect_fail,FTK_CHECK_DB=$(BAD)/fence_widen.odb FTK_CHECK_REPORT=$(BAD)/fence.txt $(check_fence),\
	  $(BAD)/fence.log,^CHECK-FENCE FAIL: the fence takes)
	FTK_CHECK_DB=$(CHECK_TILE_DB) FTK_CHECK_OUTPUT=$(BAD)/fence_member_out.odb $(check_openroad) tests/cases/checks/fence_member_out.tcl
	$(call expect_fail,FTK_CHECK_DB=$(BAD)/fence_member_out.odb FTK_CHECK_REPORT=$(BAD)/fence_member_out.txt $(check_fence),\
	  $(BAD)/fence_member_out.log,^CHECK-FENCE FAIL: 1 of [0-9]* fence members lie outside it)
	FTK_CHECK_DB=$(CHECK_TILE_DB) FTK_CHECK_OUTPUT=$(BAD)/fence_apart.odb $(check_openroad) tests/cases/checks/fence_apart.tcl
	$(call expect_fail,FTK_CHECK_DB=$(BAD)/fence_apart.odb FTK_CHECK_REPORT=$(BAD)/fence_apart.txt $(check_fence),\
	  $(BAD)/fence_apart.log,^CHECK-FENCE FAIL: u_softargmax does not abut the fence)

# The tile's database before the tree stands in for a level whose tree is missing.
CHECK_TILE_PLACED ?= $(CHECK_TILE)/3_5_dpl.odb

check-bad-clocks:
	mkdir -p $(BAD)
	$(call expect_fail,$(call check_clocks,ftk_tile,$(CHECK_TILE_PLACED),slow,$(BAD)/clocks.txt),\
	  $(BAD)/clocks.log,^CHECK-CLOCKS FAIL: .* no clock tree)

check-bad-floorplan:
	mkdir -p $(BAD)
	FTK_CHECK_DB=$(CHECK_TILE_PLACED) FTK_CHECK_OUTPUT=$(BAD)/outline_widen.odb $(check_openroad) tests/cases/checks/outline_widen.tcl
	$(call expect_fail,FTK_CHECK_DB=$(BAD)/outline_widen.odb FTK_CHECK_CONFIG=flow/ftk_tile/config.mk \
	  $(check_openroad) scripts/check_floorplan.tcl,$(BAD)/floorplan.log,^MISS outline: die is)

# The top with six delay cells in front of tile 3's clock pin, against the tile's own
# figures at the slow corner. The new nets have no extracted wires, so the top's
# parasitics are estimated from placement.
check-bad-clocks-top:
	mkdir -p $(BAD)
	FTK_CHECK_DB=$(CHECK_TOP_DB) FTK_CHECK_OUTPUT=$(BAD)/tile_clock_late.odb $(check_openroad) tests/cases/checks/tile_clock_late.tcl
	$(call check_clocks,ftk_tile,$(CHECK_TILE_DB),slow,$(BAD)/clocks_ftk_tile_slow.txt) \
	  FTK_CHECK_SPEF=$(call check_spef,$(CHECK_TILE_SPEF_DIR),slow)
	$(call expect_fail,$(call check_clocks,ftk_top,$(BAD)/tile_clock_late.odb,slow,$(BAD)/clocks_ftk_top.txt) \
	  RUN_LOG_NAME_STEM=check_clocks_bad FTK_CHECK_SKEW=$(CHECK_SKEW_PS) FTK_CHECK_TILE_FIGURES=$(CURDIR)/$(BAD)/clocks_ftk_tile_slow.txt,\
	  $(BAD)/clocks_top.log,^MISS g_tile\[3\]\.u_tile: .* is clocked [3-9][0-9][0-9]\.[0-9] ps before)

# The routed databases are given without their parasitics.
check-bad-flat:
	$(flat_netlists)
	mkdir -p $(BAD)
	$(call expect_fail,$(call check_flat,slow,func,$(BAD)/flat.txt) RUN_LOG_NAME_STEM=check_flat_bad FTK_FLAT_TOP_SPEF=$(abspath $(BAD)/missing.spef) \
	  FTK_FLAT_TILE_SPEF=$(abspath $(BAD)/missing.spef),$(BAD)/flat.log,^FLAT-TIMING FAIL: .*missing.spef does not exist)
