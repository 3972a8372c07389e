# SETTINGS
FLOW_HOME ?= /opt/orfs/flow
# Threads are pinned for each level, so that a run repeats exactly: the tile's six
# and the top's eight fit side by side on the machine's fifteen cores. The top's
# detailed route runs alone and takes twelve, and so does its sign-off run, whose
# DRC windows spread over the cores.
FTK_THREADS_ftk_tile ?= 6
FTK_THREADS_ftk_top ?= 8
FTK_ROUTE_THREADS_ftk_top ?= 12
# The top's global route and its repair run on two.
FTK_GRT_THREADS_ftk_top ?= 2
FTK_SIGNOFF_THREADS_ftk_top ?= 12
# DFFHQx4 has no scan twin, and the platform sets this list outright, so it goes on
# the command line. The top also keeps SLVT cells out of synthesis and repair; only
# its threshold-voltage ECO takes them (flow/scripts/eco_vt.tcl).
FTK_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
FTK_DONT_USE_ftk_tile = $(FTK_DONT_USE)
FTK_DONT_USE_ftk_top = $(FTK_DONT_USE) *_ASAP7_75t_SL

FTK_BUILD ?= build

ftk_build = $(CURDIR)/$(FTK_BUILD)/$(1)
ftk_netlist = $(FTK_BUILD)/$(1)/results/asap7/$(1)/base/1_2_yosys.v
ftk_sources = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
ftk_orfs = $(MAKE) -C $(FLOW_HOME) --no-print-directory \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(call ftk_build,$(1)) \
	NUM_CORES=$(FTK_THREADS_$(1)) DONT_USE_CELLS="$(FTK_DONT_USE_$(1))"

# One stage: level, script, input, output.
ftk_stage = $(call ftk_orfs,$(1)) run \
	RUN_SCRIPT=$(CURDIR)/flow/scripts/$(2).tcl RUN_LOG_NAME_STEM=$(notdir $(4)) \
	FTK_INPUT=$(CURDIR)/$(3) FTK_OUTPUT=$(CURDIR)/$(4) FTK_NETLIST=$(CURDIR)/$(call ftk_netlist,$(1)) \
	FTK_SCRIPTS=$(CURDIR)/flow/scripts FTK_REPORTS=$(call ftk_build,$(1))/reports

.PHONY: check-floorplan-tile check-floorplan-top

# FLOORPLAN CHECKS
FTK_CHECK_TILE ?= $(TILE)/3_5_dpl.odb
FTK_CHECK_TOP ?= $(TOP)/3_5_dpl.odb

check-floorplan-tile:
	FTK_CHECK_DB=$(or $(FTK_CHECK_DB),$(FTK_CHECK_TILE)) FTK_CHECK_CONFIG=flow/ftk_tile/config.mk \
	  openroad -no_splash -exit scripts/check_floorplan.tcl

check-floorplan-top:
	FTK_CHECK_DB=$(or $(FTK_CHECK_DB),$(FTK_CHECK_TOP)) FTK_CHECK_CONFIG=flow/ftk_top/config.mk \
	  openroad -no_splash -exit scripts/check_floorplan.tcl

# LEVELS
include flow/tile.mk flow/top.mk
